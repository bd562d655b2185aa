# ---------------------------------------------------------------------------
# check_enables.py  Enable cones of the regional and lane clock gates
# ---------------------------------------------------------------------------
# python3 scripts/check_enables.py NETLIST

import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import netlist

CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
FLOP = re.compile(r"sky130_fd_sc_hd__(s?df|sedf|edf)\w*_\d+$")
TIE = re.compile(r"sky130_fd_sc_hd__conb_\d+$")
MAX_GATES = 3
TEST_ENABLE = "scan_en"

# Regional and lane gates by instance, with the clock each one gates
REGION_GATES = {f"u_clock_control.u_gate_{region}.u_cell": "core_clk"
                for region in ("port0", "port1", "port2", "port3", "dec", "rpt")}
REGION_GATES.update({f"u_clock_control.u_gate_rx{lane}.u_cell": f"rx_clk{lane}" for lane in range(4)})


def region_name(instance):
    return "ungated" if instance is None else netlist.plain(instance.name).split(".")[-2].removeprefix("u_gate_").upper()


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


def clock_region(net, drivers):
    """The clock port behind a gate's clock through any clock gates, and the regional or lane gate passed."""
    region = None
    for _ in range(16):
        root, gate = clock_root(net, drivers)
        if gate is None:
            return root, region
        if region is None and netlist.plain(gate.name) in REGION_GATES:
            region = gate
        net = gate.pins.get("CLK")
    return None, region


def test_enable_source(net, drivers):
    """The port behind a test enable through buffers and inverter pairs, or what else drives it."""
    inverted = 0
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return f"undriven net {netlist.plain(net)}" if net else "unconnected"
        instance, pin = driver
        if instance == "PORT":
            return pin if not inverted else f"inverted {pin}"
        if TIE.match(instance.cell):
            return f"tied off by {netlist.plain(instance.name)}"
        step = netlist.inversion(instance.cell)
        if step is None:
            return f"{instance.cell.replace('sky130_fd_sc_hd__', '')} {netlist.plain(instance.name)}"
        inverted ^= step
        net = instance.pins["A"]
    return "a loop of buffers"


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
    found = set()
    leaves = []
    print(f"check_enables: {arguments[0]}")
    print()
    print(f"{'Clock gate':36s} {'Clock':9s} {'Enable flip-flop':42s} {'Gates':>5s} {'Depth':>5s}  {'Cells':24s} "
          f"{'Test enable':12s} Status")
    for instance in design.instances:
        if not CLOCK_GATE.match(instance.cell):
            continue
        name = netlist.plain(instance.name)
        if name not in REGION_GATES:
            leaves.append(instance)
            continue
        found.add(name)
        problems = []
        root, gated_by = clock_root(instance.pins.get("CLK"), drivers)
        if root is None:
            problems.append(f"clock behind {netlist.plain(gated_by.name)}" if gated_by else "no clock port")
        elif root != REGION_GATES[name]:
            problems.append(f"clocked from {root}, not {REGION_GATES[name]}")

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
        source = test_enable_source(instance.pins.get("SCE"), drivers)
        if source != TEST_ENABLE:
            problems.append(f"test enable {source}")
        if problems:
            failures += 1
        flop_text = ", ".join(names) if names else "-"
        cells = ",".join(sorted(gate.cell.replace("sky130_fd_sc_hd__", "") for gate in gates)) or "-"
        print(f"{name:36s} {str(root):9s} {flop_text[:42]:42s} {len(gates):5d} {levels:5d}  "
              f"{cells:24s} {source[:12]:12s} {'; '.join(problems) if problems else 'ok'}")

    for name in sorted(set(REGION_GATES) - found):
        print(f"{name:36s} {REGION_GATES[name]:9s} missing from the netlist")
        failures += 1

    # Leaf gates keep the enables that synthesis gave them, and only their
    # test enables and clocks are checked here.
    rows = []
    for leaf in leaves:
        problems = []
        root, region = clock_region(leaf.pins.get("CLK"), drivers)
        if root is None:
            problems.append("no clock port")
        source = test_enable_source(leaf.pins.get("SCE"), drivers)
        if source != TEST_ENABLE:
            problems.append(f"test enable {source}")
        if problems:
            failures += 1
        rows.append((netlist.plain(leaf.name), str(root), region_name(region), source,
                     "; ".join(problems) if problems else "ok"))
    print()
    if rows:
        width = max(len("Leaf gate"), *(len(row[0]) for row in rows))
        print(f"{'Leaf gate':{width}s} {'Clock':9s} {'Region':8s} Status")
        for name, root, region, source, status in rows:
            print(f"{name:{width}s} {root:9s} {region:8s} {status}")
    else:
        print("No leaf gates")

    print()
    if failures:
        print(f"check_enables: FAIL, {failures} problems")
        return 1
    print(f"check_enables: PASS, {len(found)} regional and lane gates, each enabled by one flip-flop on its ungated "
          f"clock through at most {MAX_GATES} gates, and {len(leaves)} leaf gates, every test enable from {TEST_ENABLE}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
