# ---------------------------------------------------------------------------
# eco1_report.py  Report of the ECO 1 stage
# ---------------------------------------------------------------------------
# python3 eco/eco1_report.py WORK_DIR REPORT_DIR START_DEF > eco1.rpt

import collections
import math
import os
import re
import sys

UNITS = [f"g_port[{port}].u_frontend" for port in range(4)] + \
        [f"g_port[{port}].u_buffer" for port in range(4)] + \
        ["u_decoder", "u_parser", "u_register_bank"]
STEPS = [("start", "layout netlist of the 1.0 database"), ("compare", "changed cones"),
         ("layout", "patch, spares, stitch, repair, routing"), ("timing", "timing before and after"),
         ("final", "metal fill, reports, GDS"), ("end", None)]


def read(path):
    with open(path) as handle:
        return handle.read()


def unit_registers(def_path):
    """Register places by unit, from the 1.0 DEF, in microns."""
    places = collections.defaultdict(list)
    component = re.compile(r"^\s*-\s+(\S+)\s+(sky130_fd_sc_hd__s?df\w+)\s+\+\s+\w+\s+\(\s*(\d+)\s+(\d+)\s*\)")
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = component.match(line) if inside else None
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            for unit in UNITS:
                if name.startswith(unit + "."):
                    places[unit].append((int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0))
                    break
    return places


def section(title):
    print()
    print(title)
    print("-" * len(title))


def main(arguments):
    if len(arguments) != 3:
        print("usage: eco1_report.py WORK_DIR REPORT_DIR START_DEF")
        return 2
    work_dir, report_dir, def_path = arguments
    records = collections.defaultdict(list)
    for line in read(os.path.join(work_dir, "layout_changes.tsv")).splitlines():
        fields = line.split("\t")
        records[fields[0]].append(fields[1:])

    print("ECO 1 on the routed 1.0 database of brx")
    print("=======================================")

    # -----------------------------------------------------------------------
    section("1. Changed ends")
    print(read(os.path.join(report_dir, "changes.rpt")).rstrip())

    # -----------------------------------------------------------------------
    section("2. Cells")
    added = records["added"]
    repair = records["repair"]
    print(f"{'cells of the patch (gates and new flip-flops)':<48} {len(added):6d}")
    print(f"{'cells of repair and antenna repair':<48} {len(repair):6d}")
    print(f"{'registers rebuilt with a new master':<48} {len(records['rebuilt']):6d}")
    print(f"{'registers removed':<48} {len(records['removed']):6d}")
    print(f"{'gates swept':<48} {len(records['swept']):6d}")
    print(f"{'spare cells':<48} {len(records['spare']):6d}")
    print()
    print("Masters of the added cells:")
    masters = collections.Counter(entry[1] for entry in added + repair)
    for master, count in masters.most_common():
        print(f"  {master:<40} {count:5d}")
    print()
    print("Registers rebuilt (name, 1.0 master, 1.1 master):")
    for entry in records["rebuilt"]:
        print("  " + "  ".join(entry))
    print()
    print("Cells removed, for the except list of [frozen] (name, master):")
    for entry in records["removed"] + records["swept"]:
        print("  " + "  ".join(entry))

    # -----------------------------------------------------------------------
    section("3. Routing")
    print(f"{'nets rerouted':<48} {len(records['net']):6d}")
    for entry in records["round"]:
        print(f"round {entry[0]} on extracted wires: setup {float(entry[1]):.3f} ns, hold {float(entry[2]):.3f} ns, "
              f"{entry[3]} slew and load misses")
    for entry in records["antenna"]:
        print(f"{'antenna violations left':<48} {int(entry[0]):6d}")
    drc = os.path.join(work_dir, "route_drc.rpt")
    violations = read(drc).count("violation type") if os.path.exists(drc) else 0
    print(f"{'router violations left':<48} {violations:6d}")

    # -----------------------------------------------------------------------
    section("4. Scan")
    for entry in records["stitch"]:
        print(f"  {entry[0]} after {entry[1]}")
    for entry in records["unstitched"]:
        print(f"  {entry[0]} left out: {entry[1]}")
    print()
    print(read(os.path.join(report_dir, "scan_chains.rpt")).rstrip())

    # -----------------------------------------------------------------------
    section("5. Spare cells")
    clusters = collections.defaultdict(list)
    for name, master, x, y in records["spare"]:
        clusters[re.match(r"(spare_\d+_\d+)_", name).group(1)].append((master, float(x), float(y)))
    centres = {}
    for cluster, cells in clusters.items():
        centres[cluster] = (sum(cell[1] for cell in cells) / len(cells), sum(cell[2] for cell in cells) / len(cells))
    mix = collections.Counter(master for cells in clusters.values() for master, _, _ in cells)
    print(f"{len(clusters)} clusters of {len(records['spare']) // max(1, len(clusters))} cells; the mix over all clusters:")
    for master, count in sorted(mix.items()):
        print(f"  {master:<40} {count:5d}")
    print()
    print("Farthest register of each unit from its nearest cluster, in um:")
    places = unit_registers(def_path)
    for unit in UNITS:
        worst = 0.0
        for x, y in places.get(unit, []):
            nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
            worst = max(worst, nearest)
        print(f"  {unit:<28} {len(places.get(unit, [])):6d} registers  {worst:7.1f}")
    print()
    print("Cluster positions (lower left of the cluster's first cell, um):")
    for cluster in sorted(clusters):
        master, x, y = min(clusters[cluster], key=lambda cell: (cell[2], cell[1]))
        print(f"  {cluster:<16} {x:9.2f} {y:9.2f}")

    # -----------------------------------------------------------------------
    section("6. Timing")
    for label in ("before", "after"):
        for mode in ("func", "shift"):
            path = os.path.join(work_dir, f"timing_{label}_{mode}.txt")
            if os.path.exists(path):
                print(read(path).rstrip())
    print()

    # -----------------------------------------------------------------------
    section("7. Wall time")
    times = {}
    for step, _ in STEPS:
        path = os.path.join(work_dir, f"{step}.time")
        if os.path.exists(path):
            times[step] = int(read(path).strip())
    for (step, text), (following, _) in zip(STEPS, STEPS[1:]):
        if step in times and following in times:
            print(f"  {text:<44} {times[following] - times[step]:6d} s")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
