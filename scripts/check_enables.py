# ---------------------------------------------------------------------------
# check_enables.py  Enable cones of the regional and lane clock gates
# ---------------------------------------------------------------------------
# python3 scripts/check_enables.py NETLIST

import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import netlist

CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
FLOP = re.compile(r"sky130_fd_sc_hd__(s?df|sedf|edf)\w*_\d+$")
TIE = re.compile(r"sky130_fd_sc_hd__conb_\d+$")
MAX_GATES = 3
REGIONAL_GATES = 6
LANE_CLOCKS = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]


def clock_root(net, drivers):
    """The clock port behind a net through buffers and inverters, and the first clock gate met."""
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None, None
        instance, pin = driver
        if instance == "PORT":
            return pin, None
        if CLOCK_GATE.match(instance.cell):
            return None, instance
        if netlist.inversion(instance.cell) is None:
            return None, None
        net = instance.pins["A"]
    return None, None


def enable_cone(net, drivers, directions):
    """Flip-flops, ports and gates in the fan-in of an enable, and its depth in gates."""
    flops = set()
    ports = set()
    gates = set()
    depth = {}

    def visit(current):
        if current in depth:
            return depth[current]
        depth[current] = 0
        driver = drivers.get(current)
        if driver is None:
            ports.add(f"undriven {netlist.plain(current)}")
            return 0
        instance, pin = driver
        if instance == "PORT":
            ports.add(pin)
            return 0
        if FLOP.match(instance.cell):
            flops.add(instance)
            return 0
        if TIE.match(instance.cell):
            return 0
        gates.add(instance)
        inputs = [net for pin, net in instance.pins.items()
                  if net and directions[instance.cell].get(pin) == "input"]
        depth[current] = 1 + max([visit(input_net) for input_net in inputs] or [0])
        return depth[current]

    levels = visit(net)
    return flops, ports, gates, levels


def main(arguments):
    if len(arguments) != 1:
        print("usage: check_enables.py NETLIST")
        return 2
    directions = netlist.pin_directions()
    design = netlist.Netlist(arguments[0])
    drivers, loads = design.connectivity(directions)

    failures = 0
    regional = 0
    lanes = {}
    print(f"check_enables: {arguments[0]}")
    print(f"{'clock gate':36s} {'clock':9s} {'enable flip-flop':42s} {'gates':>5s} {'depth':>5s}  {'cells':24s} status")
    for instance in design.instances:
        if not CLOCK_GATE.match(instance.cell):
            continue
        problems = []
        root, gated_by = clock_root(instance.pins.get("CLK"), drivers)
        if root is None:
            problems.append(f"clock behind {netlist.plain(gated_by.name)}" if gated_by else "no clock port")
        elif root == "core_clk":
            regional += 1
        elif root in LANE_CLOCKS:
            lanes[root] = lanes.get(root, 0) + 1
        else:
            problems.append(f"clocked from {root}")

        flops, ports, gates, levels = enable_cone(instance.pins.get("GATE"), drivers, directions)
        if len(flops) != 1:
            problems.append(f"{len(flops)} flip-flops in the enable cone")
        if ports:
            problems.append(f"enable reaches {', '.join(sorted(ports))}")
        if len(gates) > MAX_GATES:
            problems.append(f"{len(gates)} gates, at most {MAX_GATES}")
        names = []
        for flop in flops:
            names.append(netlist.plain(flop.name))
            flop_root, flop_gate = clock_root(flop.pins.get("CLK"), drivers)
            if flop_gate is not None:
                problems.append(f"enable flip-flop clocked behind {netlist.plain(flop_gate.name)}")
            elif flop_root != root:
                problems.append(f"enable flip-flop clocked from {flop_root}")
        if problems:
            failures += 1
        flop_text = ", ".join(names) if names else "-"
        cells = ",".join(sorted(gate.cell.replace("sky130_fd_sc_hd__", "") for gate in gates)) or "-"
        print(f"{netlist.plain(instance.name):36s} {str(root):9s} {flop_text[:42]:42s} {len(gates):5d} {levels:5d}  "
              f"{cells:24s} {'; '.join(problems) if problems else 'ok'}")

    if regional != REGIONAL_GATES:
        print(f"check_enables: {regional} gates on core_clk, {REGIONAL_GATES} expected")
        failures += 1
    for clock in LANE_CLOCKS:
        if lanes.get(clock, 0) != 1:
            print(f"check_enables: {lanes.get(clock, 0)} gates on {clock}, one expected")
            failures += 1
    if failures:
        print(f"check_enables: FAIL, {failures} problems")
        return 1
    print(f"check_enables: PASS, {regional} regional and {len(lanes)} lane gates, each enabled by one flip-flop "
          f"on its ungated clock through at most {MAX_GATES} gates")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
