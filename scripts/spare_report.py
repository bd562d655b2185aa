# ---------------------------------------------------------------------------
# spare_report.py  Spare clusters and each unit's farthest register
# ---------------------------------------------------------------------------
# python3 scripts/spare_report.py FINAL.def MACRO.lef [--title TEXT]

import argparse
import collections
import math
import os
import re
import sys

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                            "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef")

SRAM_REACH = 60.0
UNITS = ([f"g_port[{port}].u_frontend" for port in range(4)]
         + [f"g_port[{port}].u_fifo" for port in range(4)]
         + [f"g_port[{port}].u_buffer" for port in range(4)]
         + ["u_decoder", "u_parser", "u_register_bank", "u_clock_control", "read capture"])
REGISTER = re.compile(r"^sky130_fd_sc_hd__(s?df\w+|dl[xr]\w+)$")
CLUSTER = [re.compile(r"^(spare_\d+_\d+)_(tie|\d+_)"), re.compile(r"^(spare_\d+)_(tie|\d+_)")]


def read_def(path):
    """Cells with master and place, the die, the core from the rows, and the macro sizes."""
    cells = []
    rows = []
    units = 1000.0
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                fields = line.split()
                rows.append((int(fields[3]) / units, int(fields[4]) / units))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return cells, rows


def macro_sizes(path):
    sizes = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def unit_of(name):
    for unit in UNITS[:-1]:
        if name.startswith(unit + "."):
            return unit
    if re.match(r"^u_(port\d_ram_[ab]|rng_ram)\.", name):
        return "read capture"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("macro_lef")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    cells, rows = read_def(args.def_file)
    sizes = macro_sizes(args.macro_lef)
    cell_sizes = macro_sizes(PLATFORM_LEF)
    core_x0 = min(x for x, y in rows)
    core_y0 = min(y for x, y in rows)
    core_x1 = max(x for x, y in rows)
    core_y1 = max(y for x, y in rows) + 2.72

    keep_out = []
    clusters = collections.defaultdict(list)
    registers = collections.defaultdict(list)
    mix = collections.Counter()
    for name, master, x, y, orient in cells:
        width, height = cell_sizes.get(master, (0.0, 0.0))
        centre_x, centre_y = x + width / 2, y + height / 2
        if master in sizes:
            width, height = sizes[master]
            keep_out.append((x - SRAM_REACH, y - SRAM_REACH, x + width + SRAM_REACH, y + height + SRAM_REACH))
            continue
        if name.startswith("spare_"):
            for pattern in CLUSTER:
                match = pattern.match(name)
                if match:
                    clusters[match.group(1)].append((centre_x, centre_y))
                    mix[master] += 1
                    break
            continue
        if REGISTER.match(master):
            unit = unit_of(name)
            if unit:
                registers[unit].append((name, centre_x, centre_y))

    centres = [(sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
               for places in clusters.values()]
    if not centres:
        print(f"spare_report: no spare cluster in {args.def_file}")
        return 1

    def allowed(x, y):
        if not (core_x0 <= x <= core_x1 and core_y0 <= y <= core_y1):
            return False
        return not any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in keep_out)

    def floor_distance(x, y):
        """Distance to the nearest place where a cluster may stand."""
        if allowed(x, y):
            return 0.0
        best = math.inf
        for radius in range(2, 600, 2):
            for step in range(0, 360, 3):
                angle = math.radians(step)
                px, py = x + radius * math.cos(angle), y + radius * math.sin(angle)
                if allowed(px, py):
                    best = min(best, radius)
            if best < math.inf:
                return best
        return best

    if args.title:
        print(args.title)
        print()
    cell_count = sum(len(places) for places in clusters.values())
    print(f"{len(clusters)} clusters, {cell_count} cells; the mix over all clusters:")
    for master, count in sorted(mix.items()):
        print(f"  {master:<36} {count:5d}")
    print()
    print("Farthest register of each unit from the centre of its nearest cluster, and that")
    print(f"register's own distance to the nearest place outside {SRAM_REACH:.0f} um of every SRAM:")
    print()
    print(f"{'unit':<22} {'registers':>9} {'farthest_um':>11} {'floor_um':>8}  register")
    for unit in UNITS:
        worst = (-1.0, "", 0.0, 0.0)
        for name, x, y in registers.get(unit, []):
            distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
            if distance > worst[0]:
                worst = (distance, name, x, y)
        if worst[0] < 0:
            continue
        distance, name, x, y = worst
        print(f"{unit:<22} {len(registers[unit]):9d} {distance:11.1f} {floor_distance(x, y):8.1f}  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
