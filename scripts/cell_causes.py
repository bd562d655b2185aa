# ---------------------------------------------------------------------------
# cell_causes.py  Cells added after synthesis, by cause
# ---------------------------------------------------------------------------
# python3 scripts/cell_causes.py FINAL.def [SYNTH.v] [--title TEXT]

import argparse
import collections
import os
import re
import sys

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                            "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef")

# Causes in the order in which they are tried. A name pattern, a master
# pattern or both must match; the first cause that matches takes the cell.
CAUSES = [
    ("spare",          r"^spare_",                                 None),
    ("scan",           r"^scan_lockup_",                           None),
    ("clock tree",     r"^(clkbuf_|clkload|clkinv_|delaybuf|clock_(trunk_pin|root|always_on)\d*$|clock_balance_\w+$)", None),
    ("hold",           r"^hold\d",                                 None),
    ("timing repair",  r"^(rebuffer|remap|split|clone|gate_clone)\d", None),
    ("design repair",  r"^(load_slew|max_cap|max_length|fanout|wire|input|output)\d", None),
    ("tie",            None,                                       r"__conb_1$"),
    ("antenna",        r"^(ANTENNA_|antbuf|antload)",               None),
    ("functional ECO", r"^eco\d",                                  None),
]
PHYSICAL = re.compile(r"^sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode)_")
SYNTH_NAME = re.compile(r"^_\d+_$|[$.]")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    cells = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                cells.append((plain(fields[1]), fields[2]))
    return cells


def read_synth(path):
    names = set()
    instance = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match:
                names.add(plain(match.group(2)))
    return names


def read_areas(path):
    areas = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                areas[macro] = float(fields[1]) * float(fields[3])
    return areas


def classify(name, master, synthesized):
    if PHYSICAL.match(master) and not re.match(r"^(ANTENNA_|spare_)", name):
        return "physical"
    if synthesized is not None and name in synthesized:
        return "synthesis"
    for cause, name_pattern, master_pattern in CAUSES:
        if name_pattern and not re.search(name_pattern, name):
            continue
        if master_pattern and not re.search(master_pattern, master):
            continue
        return cause
    if synthesized is None and SYNTH_NAME.search(name):
        return "synthesis"
    if master.startswith("sky130_sram"):
        return "synthesis"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final_def")
    parser.add_argument("synth_netlist", nargs="?")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    cells = read_def(args.final_def)
    synthesized = read_synth(args.synth_netlist) if args.synth_netlist else None
    areas = read_areas(PLATFORM_LEF)

    counts = collections.Counter()
    area = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    others = []
    for name, master in cells:
        cause = classify(name, master, synthesized)
        counts[cause] += 1
        area[cause] += areas.get(master, 0.0)
        masters[cause][re.sub(r"^sky130_fd_sc_hd__", "", master)] += 1
        if cause == "other":
            others.append(name)

    order = [cause for cause, _, _ in CAUSES] + ["other"]
    added = sum(counts[cause] for cause in order)

    if args.title:
        print(args.title)
        print()
    print(f"Final database  {args.final_def}")
    if synthesized is not None:
        kept = counts["synthesis"]
        print(f"Synthesized     {len(synthesized):7d} cells, {kept} kept, {len(synthesized) - kept} removed or renamed")
    else:
        print(f"Synthesized     {counts['synthesis']:7d} cells by name (no netlist given)")
    print(f"Physical only   {counts['physical']:7d} taps, fill, decap and diodes outside the causes below")
    print()
    print(f"{'cause':<16} {'cells':>7} {'area_um2':>10}  main masters")
    for cause in order:
        top = ", ".join(f"{master} {count}" for master, count in masters[cause].most_common(4))
        print(f"{cause:<16} {counts[cause]:7d} {area[cause]:10.0f}  {top}")
    print(f"{'added':<16} {added:7d} {sum(area[cause] for cause in order):10.0f}")
    if others:
        print()
        print("Unmatched names, such as: " + " ".join(others[:8]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
