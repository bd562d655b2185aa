# ---------------------------------------------------------------------------
# release_defs.py  Final DEFs of the releases against their runs
# ---------------------------------------------------------------------------
# python3 scripts/release_defs.py TABLE

import hashlib
import os
import sys


def main(arguments):
    if len(arguments) != 1:
        print("usage: release_defs.py TABLE")
        return 2
    failed = 0
    rows = 0
    with open(arguments[0]) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 4:
                print(f"release_defs: FAIL, not a row: {line.strip()}")
                return 1
            release, path, expected, run = words
            rows += 1
            if not os.path.exists(path):
                print(f"release_defs: FAIL, {release}: {path} not found")
                failed += 1
                continue
            with open(path, "rb") as data:
                found = hashlib.sha256(data.read()).hexdigest()
            verdict = "equal" if found.startswith(expected) else "DIFFERS"
            failed += verdict != "equal"
            print(f"{release:5} {path:24} {found[:16]}  run {run} {expected}  {verdict}")
    if rows == 0:
        print("release_defs: FAIL, the table is empty")
        return 1
    print(f"release_defs: {'PASS' if not failed else 'FAIL'}, {rows - failed} of {rows} DEFs equal to their runs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
