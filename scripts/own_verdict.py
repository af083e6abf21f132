import argparse
import re
import sys

VERDICT = re.compile(r"(pass|FAIL)\b")
KEYED = re.compile(r"(pass|FAIL) +([a-z][a-z0-9_]*): (\S.*)$")


class Unreadable(Exception):
    pass


def read_pending(path, keys, layout):
    """Rows of the given keys that apply to the layout: a row KEY applies to
    every layout, a row LAYOUT/KEY to that layout alone; rows of other
    layouts are left to their own runs."""
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    rows = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2:
            raise Unreadable(f"{path}:{number}: row without a reason: {line}")
        scope, _, key = fields[0].rpartition("/")
        if key not in keys or scope not in ("", layout):
            continue
        if key in rows:
            raise Unreadable(f"{path}:{number}: a second row for {key} on {layout}: {line}")
        rows[key] = fields[1].strip()
    return rows


def read_verdicts(paths, keys):
    verdicts = {key: [] for key in keys}
    problems = []
    for path in paths:
        try:
            with open(path) as source:
                lines = source.read().splitlines()
        except OSError as error:
            problems.append(f"cannot read {path}: {error.strerror}")
            continue
        given = 0
        for number, line in enumerate(lines, 1):
            if not VERDICT.match(line):
                continue
            match = KEYED.match(line)
            if not match:
                problems.append(f"{path}:{number}: verdict not understood: {line}")
            elif match.group(2) not in keys:
                problems.append(f"{path}:{number}: key {match.group(2)} is not judged here: {line}")
            else:
                verdicts[match.group(2)].append(match.group(1))
                given += 1
        if given == 0:
            problems.append(f"{path}: no verdict")
    return verdicts, problems


def main():
    parser = argparse.ArgumentParser(description="Status of the project's own checks against the pending list")
    parser.add_argument("--pending", required=True, help="signoff/pending")
    parser.add_argument("--keys", required=True, help="comma-separated keys that the logs judge")
    parser.add_argument("--layout", required=True,
                        help="the layout that the logs judge, as sign-off names it (phrae_ddm, phrae_ddm-eco)")
    parser.add_argument("--name", default="own checks", help="what the logs are, for the last line")
    parser.add_argument("logs", nargs="+", help="session logs holding the verdict lines")
    arguments = parser.parse_args()
    keys = [key for key in arguments.keys.split(",") if key]
    if not keys or any(not re.fullmatch(r"[a-z][a-z0-9_]*", key) for key in keys):
        print(f"FAIL  {arguments.name}: keys not understood: {arguments.keys}")
        return 2
    if not re.fullmatch(r"[a-z][a-z0-9_-]*", arguments.layout):
        print(f"FAIL  {arguments.name}: layout not understood: {arguments.layout}")
        return 2

    try:
        pending = read_pending(arguments.pending, keys, arguments.layout)
    except Unreadable as error:
        print(f"FAIL  {arguments.name}: {error}")
        return 2
    verdicts, problems = read_verdicts(arguments.logs, keys)

    # A pending row stands only while something fails under it, as the
    # installed sign-off asks of its own rows.
    failed, opened = bool(problems), False
    for problem in problems:
        print(f"FAIL  {arguments.name}: {problem}")
    for key in keys:
        misses = verdicts[key].count("FAIL")
        total = len(verdicts[key])
        if total == 0:
            print(f"FAIL  {key}: no verdict")
            failed = True
        elif misses and key in pending:
            print(f"open  {key}: {misses} of {total} verdicts fail, pending: {pending[key]}")
            opened = True
        elif misses:
            print(f"FAIL  {key}: {misses} of {total} verdicts fail, and the key is not pending")
            failed = True
        elif key in pending:
            print(f"FAIL  {key}: all {total} verdicts pass on {arguments.layout}, so its row in {arguments.pending} must go")
            failed = True
        else:
            print(f"pass  {key}: all {total} verdicts pass")

    status = "FAIL" if failed else "OPEN" if opened else "PASS"
    print(f"{arguments.name} {status}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
