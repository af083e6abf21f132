import argparse
import math
import os
import re
import sys

SKEW_LIMIT_NS = 0.4
# stable part of the 12.5 ns bit time at the pads, which the digitizer guarantees
DATA_WINDOW_NS = 4.4
COLUMNS = ["corner", "lane", "flop", "edge", "setup_clock", "setup_data", "setup_slack",
           "hold_clock", "hold_data", "hold_slack"]
CORNERS = {"slow": "slow corner (1.08 V, 125 C)", "fast": "fast corner (1.32 V, -40 C; SRAMs -55 C)"}


class Unreadable(Exception):
    pass


def read_corner(path, corner):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable(f"cannot read {path}")
    notes, rows = [], []
    with open(path) as source:
        lines = source.read().splitlines()
    header = [line for line in lines if not line.startswith("#")][:1]
    if header != ["\t".join(COLUMNS)]:
        raise Unreadable(f"{path}: header is not {' '.join(COLUMNS)}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            if not re.match(r"# \w+: \S", line):
                raise Unreadable(f"{path}:{number}: line not understood: {line}")
            notes.append(line[1:].strip())
            continue
        if line == header[0]:
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[0] != corner or fields[1] not in ("0", "1") \
                or fields[3] not in ("rise", "fall"):
            raise Unreadable(f"{path}:{number}: line not understood: {line}")
        row = dict(zip(COLUMNS, fields))
        try:
            for name in COLUMNS[4:]:
                row[name] = float(row[name])
        except ValueError:
            raise Unreadable(f"{path}:{number}: line not understood: {line}")
        if not all(math.isfinite(row[name]) for name in COLUMNS[4:]):
            raise Unreadable(f"{path}:{number}: line not understood: {line}")
        rows.append(row)
    for lane in ("0", "1"):
        flops = {row["flop"] for row in rows if row["lane"] == lane}
        count = sum(1 for row in rows if row["lane"] == lane)
        if len(flops) != 8 or count != 8:
            raise Unreadable(f"{path}: lane {lane} has {count} rows for {len(flops)} flops, not eight")
    return notes, rows


def spread(values):
    return max(values) - min(values)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def common_prefix(names):
    prefix = os.path.commonprefix(names)
    return prefix[:prefix.rfind(".") + 1] if "." in prefix else ""


def main():
    parser = argparse.ArgumentParser(description="Lane capture table from the flat timing sessions")
    parser.add_argument("--slow", required=True, help="lane_slow.tsv from scripts/lane_report.tcl")
    parser.add_argument("--fast", required=True, help="lane_fast.tsv from scripts/lane_report.tcl")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    arguments = parser.parse_args()

    try:
        corners = {corner: read_corner(getattr(arguments, corner), corner) for corner in CORNERS}
    except Unreadable as error:
        print(f"FAIL  lane_report: {error}")
        return 2

    text = ["Lane capture", "============", ""]
    text += [
        "Each lane's four data pins are captured on both edges of the lane clock by eight flops.",
        "The clock arrival is the latency from the lane clock pad to the flop's clock pin for the",
        "capture edge, and the data arrival is the delay from the data pad to the flop's D pin,",
        "both measured at the pad cell's own pin. C-D is the clock arrival less the data arrival.",
        "All figures are in ns, from the flat chip with 5% OCV. The setup columns take the early",
        "clock and the late data, the hold columns the late clock and the early data. A lane's",
        "skew is the spread of C-D over its eight flops, in the worse of the two views, and must",
        f"not exceed {SKEW_LIMIT_NS} ns at either corner.",
        "",
    ]
    summary, verdicts = [], []
    for corner, (notes, rows) in corners.items():
        text += [CORNERS[corner][0].upper() + CORNERS[corner][1:], "-" * len(CORNERS[corner]), ""]
        text += [f":{note.split(': ', 1)[0]}: {note.split(': ', 1)[1]}" for note in notes] + [""]
        if any("estimated" in note for note in notes):
            text += ["These figures rest on placement estimates, not extracted parasitics,",
                     "and are no hand-off result.", ""]
        for lane in ("0", "1"):
            lane_rows = [row for row in rows if row["lane"] == lane]
            prefix = common_prefix([row["flop"] for row in lane_rows])
            body = []
            for row in sorted(lane_rows, key=lambda row: (row["edge"] != "rise", row["flop"])):
                row["setup_margin"] = row["setup_clock"] - row["setup_data"]
                row["hold_margin"] = row["hold_clock"] - row["hold_data"]
                body.append([f"``{row['flop'][len(prefix):]}``", row["edge"],
                             f"{row['setup_clock']:.3f}", f"{row['setup_data']:.3f}",
                             f"{row['setup_margin']:.3f}", f"{row['setup_slack']:.3f}",
                             f"{row['hold_clock']:.3f}", f"{row['hold_data']:.3f}",
                             f"{row['hold_margin']:.3f}", f"{row['hold_slack']:.3f}"])
            setup_skew = spread([row["setup_margin"] for row in lane_rows])
            hold_skew = spread([row["hold_margin"] for row in lane_rows])
            skew = max(setup_skew, hold_skew)
            setup_slack = min(row["setup_slack"] for row in lane_rows)
            hold_slack = min(row["hold_slack"] for row in lane_rows)
            text += [f"Lane {lane}, flops under ``{prefix}``:", ""]
            text += table(["flop", "edge", "setup clock", "setup data", "setup C-D", "setup slack",
                           "hold clock", "hold data", "hold C-D", "hold slack"], body)
            text += ["", f"Skew {setup_skew:.3f} ns in the setup view and {hold_skew:.3f} ns in the hold view.", ""]
            skew_ok = skew <= SKEW_LIMIT_NS
            slack_ok = setup_slack >= 0 and hold_slack >= 0
            summary.append([lane, corner, f"{skew:.3f}", f"{setup_slack:.3f}", f"{hold_slack:.3f}",
                            "met" if skew_ok and slack_ok else "missed"])
            verdicts.append(f"{'pass' if skew_ok else 'FAIL'}  lane_report: lane {lane} skew, {corner}: {skew:.3f} ns, "
                            f"limit {SKEW_LIMIT_NS:.3f} ns (setup view {setup_skew:.3f}, hold view {hold_skew:.3f})")
            verdicts.append(f"{'pass' if slack_ok else 'FAIL'}  lane_report_capture: lane {lane} capture slack, {corner}: "
                            f"setup {setup_slack:.3f} ns, hold {hold_slack:.3f} ns, limit 0")

    text += ["Summary", "-------", ""]
    text += table(["lane", "corner", "skew (ns)", "setup slack (ns)", "hold slack (ns)", "targets"], summary)

    # A setup slack S lets the data's change end S later at the pads, and a hold
    # slack H lets it begin H earlier, so the capture needs a stable window of
    # the guaranteed one less both. Across corners the worse of each counts.
    windows, window_lines = [], []
    for lane in ("0", "1"):
        worst = {}
        for corner, (notes, rows) in corners.items():
            lane_rows = [row for row in rows if row["lane"] == lane]
            worst[corner] = (min(row["setup_slack"] for row in lane_rows),
                             min(row["hold_slack"] for row in lane_rows))
        worst["both"] = (min(value[0] for value in worst.values()), min(value[1] for value in worst.values()))
        for corner, (setup_slack, hold_slack) in worst.items():
            needed = DATA_WINDOW_NS - setup_slack - hold_slack
            windows.append([lane, corner, f"{setup_slack:.3f}", f"{hold_slack:.3f}", f"{needed:.3f}"])
            window_lines.append(f"figure lane {lane} data window needed, {corner}: {needed:.3f} ns "
                                f"(the digitizer guarantees {DATA_WINDOW_NS} ns)")
    text += ["", "Data window", "-----------", ""]
    text += [f"The digitizer keeps each sample stable for {DATA_WINDOW_NS} ns of the 12.5 ns bit time at the",
             "pads. The window that the capture needs is that figure less the lane's worst setup and",
             "hold slack, at one corner or, for the row ``both``, with the worst of each over the two",
             "corners, which is the window a chip must meet across process and temperature.", ""]
    text += table(["lane", "corner", "setup slack (ns)", "hold slack (ns)", "window needed (ns)"], windows)
    verdicts += window_lines
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as target:
        target.write("\n".join(text) + "\n")
    print("\n".join(verdicts))
    print(f"lane report written: {arguments.out}")

    # A miss still exits 0, since the target judges the verdicts against the pending list.
    return 0


if __name__ == "__main__":
    sys.exit(main())
