# ---------------------------------------------------------------------------
# register_activity.py  Clock edges that registers spend holding their value
# ---------------------------------------------------------------------------
# python3 scripts/register_activity.py NETLIST POWER_DIR [WINDOW]
#
# Reads the power view's work folder (WINDOW_window.saif, WINDOW_cells.json
# and WINDOW_cells.tsv, WINDOW being full by default) and the netlist that it
# was made from.

import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as netlist_reader  # noqa: E402
import power_summary  # noqa: E402

SCOPE = ["power_run_tb", "bench", "dut"]
CLOCK_PINS = ("CLK", "CLK_N", "GATE", "GATE_N")
HOLDING = 0.9


class ReportError(Exception):
    pass


# ---------------------------------------------------------------------------
# SAIF
# ---------------------------------------------------------------------------
def saif_toggles(path):
    """Toggle counts of the nets of the design instance, and the window."""
    text = Path(path).read_text()
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    scale = re.search(r"\(TIMESCALE\s+(\S+)\)", text)
    if not duration or not scale:
        raise ReportError(f"{path} has no DURATION or TIMESCALE")
    toggles = {}
    start = text.find(f"(INSTANCE {SCOPE[-1]}")
    if start < 0:
        raise ReportError(f"{path} has no instance {SCOPE[-1]}")
    net_pattern = re.compile(r"\(\s*(\S+)\s+\(T0 \d+\)\s*\(T1 \d+\).*?\(TC (\d+)\)")
    for match in net_pattern.finditer(text, start):
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        toggles[name] = int(match.group(2))
    return toggles, int(duration.group(1)), scale.group(1)


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def main(arguments):
    if len(arguments) not in (2, 3):
        print(__doc__ or "usage: register_activity.py NETLIST POWER_DIR [WINDOW]")
        return 2
    netlist_path, work = arguments[:2]
    window = arguments[2] if len(arguments) == 3 else "full"
    try:
        toggles, duration, scale = saif_toggles(f"{work}/{window}_window.saif")
        with open(f"{work}/{window}_cells.json") as handle:
            power = {re.sub(r"\\(.)", r"\1", entry["name"]): float(entry["total"]) * 1e3
                     for entry in json.load(handle)}
        design = netlist_reader.Netlist(netlist_path)
    except (OSError, ValueError, ReportError) as error:
        print(f"register_activity: FAIL, {error}")
        return 1

    units = defaultdict(lambda: {"registers": 0, "clocked": 0, "edges": 0, "held": 0,
                                 "power": 0.0, "held_power": 0.0, "holding": 0})
    missing = []
    for instance in design.instances:
        cell = instance.cell
        if not re.match(r"sky130_fd_sc_hd__(s?df|sedf|edf)", cell):
            continue
        name = netlist_reader.plain(instance.name)
        clock_net = instance.pins.get("CLK")
        data_net = instance.pins.get("Q") or instance.pins.get("Q_N")
        if clock_net is None or data_net is None:
            continue
        clock_net = netlist_reader.plain(clock_net)
        data_net = netlist_reader.plain(data_net)
        if clock_net not in toggles or data_net not in toggles or name not in power:
            missing.append(name)
            continue
        unit = power_summary.UNITS[power_summary.unit_of(name, "sequential")][0]
        edges = toggles[clock_net] // 2
        held = max(0, edges - toggles[data_net])
        figures = units[unit]
        figures["registers"] += 1
        figures["clocked"] += edges > 0
        figures["edges"] += edges
        figures["held"] += held
        figures["power"] += power[name]
        if edges:
            figures["held_power"] += power[name] * held / edges
            figures["holding"] += held >= HOLDING * edges
    if missing:
        print(f"register_activity: FAIL, {len(missing)} registers without activity or power, "
              f"such as {missing[0]}")
        return 1
    if not units:
        print("register_activity: FAIL, no registers found")
        return 1

    print(f"Registers of {netlist_path}, {window} window ({duration} x {scale}).")
    print("Held edges are clock edges at which a register keeps its value; their share of the")
    print(f"registers' power is an estimate of what gating them can save. Holding registers keep")
    print(f"their value at {HOLDING:.0%} of their clock edges or more.")
    print()
    header = f"{'unit':24s} {'registers':>9s} {'clocked':>8s} {'holding':>8s} {'held edges':>10s} " \
             f"{'power mW':>9s} {'held mW':>8s}"
    print(header)
    print("-" * len(header))
    total = defaultdict(float)
    for unit in sorted(units, key=lambda key: -units[key]["held_power"]):
        figures = units[unit]
        share = figures["held"] / figures["edges"] if figures["edges"] else 0.0
        print(f"{unit:24s} {figures['registers']:9d} {figures['clocked']:8d} {figures['holding']:8d} "
              f"{share:10.1%} {figures['power']:9.3f} {figures['held_power']:8.3f}")
        for key in figures:
            total[key] += figures[key]
    share = total["held"] / total["edges"] if total["edges"] else 0.0
    print("-" * len(header))
    print(f"{'All registers':24s} {int(total['registers']):9d} {int(total['clocked']):8d} "
          f"{int(total['holding']):8d} {share:10.1%} {total['power']:9.3f} {total['held_power']:8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
