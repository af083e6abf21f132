"""Static IR drop of the partition and the chip, added per rail.

    python3 scripts/ir_sum.py [PARTITION_REPORT CHIP_REPORT]

The reports are sign-off's report.json of each level, by default
build/signoff/ddm_band/report.json and build/signoff/phrae_ddm/report.json;
an ECO's report (ddm_band-eco, phrae_ddm-eco) stands for its level.
"""

import json
import re
import sys

RAILS = ("VDD", "VSS")

# the specification's 3% a rail, shared between the levels because their drops add
LIMIT_PCT = 3.0

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def level_drops(path, design):
    """Worst drop of each rail at one level, in percent of the supply and in mV."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        check(False, f"{design}: no readable report at {path} ({error})")
        return {}
    # the level's whole run, or its ECO on that run's final database
    check(report.get("name") in (design, f"{design}-eco"), f"{path} is the report of {design} ({report.get('name')})")
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        check(False, f"{design}: the report has no ir check (not run: {'ir' in report.get('not_run', [])})")
        return {}
    print(f"note  {design}: ir check {ir.get('status')}, verdict {report.get('verdict')}")

    drops = {}
    items = {item.get("name"): item for item in ir.get("items", [])}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        found = re.match(r"\s*([\d.]+) % .*?([\d.]+) mV", item.get("text", "")) if item else None
        check(found is not None, f"{design}: worst drop on {rail} "
              f"({item.get('text') if item else 'no item drop/' + rail})")
        if found:
            drops[rail] = (float(found.group(1)), float(found.group(2)))
    return drops


def main():
    arguments = sys.argv[1:]
    if arguments and len(arguments) != 2:
        print(__doc__)
        sys.exit(2)
    partition_path, chip_path = arguments or ("build/signoff/ddm_band/report.json",
                                              "build/signoff/phrae_ddm/report.json")
    partition = level_drops(partition_path, "ddm_band")
    chip = level_drops(chip_path, "phrae_ddm")

    for rail in RAILS:
        if rail not in partition or rail not in chip:
            check(False, f"{rail}: a level has no figure, so no sum")
            continue
        # percentages add only on one supply; a drop below 0.5 mV is too coarse to give it
        supplies = [mv / pct * 100 for pct, mv in (partition[rail], chip[rail]) if mv >= 0.5 and pct > 0]
        if len(supplies) == 2:
            check(abs(supplies[0] - supplies[1]) <= 0.01 * supplies[1],
                  f"{rail}: both levels at one supply ({supplies[0]:.0f} and {supplies[1]:.0f} mV)")
        total = partition[rail][0] + chip[rail][0]
        check(total <= LIMIT_PCT, f"{rail}: {partition[rail][0]:.3f}% in ddm_band + {chip[rail][0]:.3f}% in "
              f"phrae_ddm = {total:.3f}% (at most {LIMIT_PCT:.0f}%)")
        print(f"figure ir_drop_sum_{rail}_pct {total:.4f}")

    print(f"{len(failures)} failed" if failures else "IR drop sum passed")
    sys.exit(1 if failures else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL  check could not run: {error!r}")
    sys.exit(1)
