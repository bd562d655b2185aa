#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# timing_classes.py  Setup paths grouped by launching and capturing unit
# ---------------------------------------------------------------------------
# python3 flow/timing_classes.py PATHS.tsv

import csv
import re
import sys
from collections import defaultdict


def unit(name):
    name = re.sub(r"\$.*", "", name)
    if "/" not in name and "." not in name:
        return "port " + re.sub(r"\[.*", "", name)
    parts = name.split("/")[0].split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def main(arguments):
    if len(arguments) != 1:
        print("usage: timing_classes.py PATHS.tsv")
        return 2
    with open(arguments[0]) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if rows and set(rows[0]) != {"slack", "levels", "start", "end", "end_clock"}:
        print(f"timing_classes: FAIL, unexpected columns in {arguments[0]}")
        return 1

    classes = defaultdict(list)
    for row in rows:
        classes[(unit(row["start"]), unit(row["end"]))].append(row)

    print(f"{'worst':>8} {'failing':>8} {'listed':>7} {'levels':>7}  launch -> capture")
    ordered = sorted(classes.items(), key=lambda item: min(float(row["slack"]) for row in item[1]))
    for (start, end), members in ordered:
        slacks = [float(row["slack"]) for row in members]
        levels = max(int(row["levels"]) for row in members)
        failing = sum(slack < 0.0 for slack in slacks)
        print(f"{min(slacks):8.3f} {failing:8d} {len(members):7d} {levels:7d}  {start} -> {end}")
    failing = sum(float(row["slack"]) < 0.0 for row in rows)
    print(f"timing_classes: {len(rows)} endpoints listed, {failing} failing, in {len(classes)} classes")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
