# ---------------------------------------------------------------------------
# open_gates.py  SAIF copy with every leaf clock gate held open
# ---------------------------------------------------------------------------
# python3 tests/cases/checks/open_gates.py NETLIST IN.saif OUT.saif

import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import netlist as netlist_reader  # noqa: E402

OUTPUT_PINS = ("X", "Y", "GCLK")


def scopes(lines):
    """Each line with the name of the instance whose block holds it."""
    stack = []
    for line in lines:
        opened = re.match(r"^\s*\(INSTANCE (\S+)$", line)
        if opened:
            stack.append(re.sub(r"\\(.)", r"\1", opened.group(1)))
        elif re.match(r"^\s*\((NET|PORT)$", line):
            stack.append(None)
        elif re.match(r"^\s*\)$", line) and stack:
            stack.pop()
        owner = next((name for name in reversed(stack) if name is not None), None)
        yield owner, line


ENTRY = re.compile(r"^(\s*\()(\S+)( \(T0 \d+\) \(T1 \d+\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC \d+\)\))$")


def main(arguments):
    if len(arguments) != 3:
        print("usage: open_gates.py NETLIST IN.saif OUT.saif")
        return 2
    netlist_path, source, target = arguments
    design = netlist_reader.Netlist(netlist_path)
    loads = defaultdict(list)
    for instance in design.instances:
        for pin, net in instance.pins.items():
            if net is not None and pin not in OUTPUT_PINS:
                loads[netlist_reader.plain(net)].append((instance, pin))

    # Each leaf gate's clock input, and every pin and net that its gated
    # clock reaches through buffers and inverters
    pins_of = {}
    nets_of = {}
    gates = 0
    for instance in design.instances:
        if not instance.cell.startswith("sky130_fd_sc_hd__sdlclkp"):
            continue
        name = netlist_reader.plain(instance.name)
        if name.startswith("u_clock_control."):
            continue
        gates += 1
        clock = netlist_reader.plain(instance.pins["CLK"])
        nets_of[netlist_reader.plain(instance.pins["GCLK"])] = clock
        pins_of[(name, "GCLK")] = (name, "CLK")
        frontier = [netlist_reader.plain(instance.pins["GCLK"])]
        while frontier:
            net = frontier.pop()
            for load, pin in loads[net]:
                load_name = netlist_reader.plain(load.name)
                pins_of[(load_name, pin)] = (name, "CLK")
                if netlist_reader.inversion(load.cell) is not None:
                    for output in OUTPUT_PINS:
                        if output in load.pins:
                            next_net = netlist_reader.plain(load.pins[output])
                            pins_of[(load_name, output)] = (name, "CLK")
                            nets_of[next_net] = clock
                            frontier.append(next_net)
    if not gates:
        print(f"open_gates: FAIL, no leaf clock gate in {netlist_path}")
        return 1

    # The gates' clock inputs are read first, then every entry that they
    # reach takes their activity
    lines = Path(source).read_text().splitlines()
    clock_values = {}
    net_values = {}
    for instance, line in scopes(lines):
        entry = ENTRY.match(line)
        if entry:
            key = (instance, entry.group(2))
            if key in pins_of.values():
                clock_values[key] = entry.group(3)
            net_values[re.sub(r"\\(.)", r"\1", entry.group(2))] = entry.group(3)
    missing = [key for key in set(pins_of.values()) if key not in clock_values]
    if missing:
        print(f"open_gates: FAIL, no activity for {len(missing)} gate clock inputs, such as {missing[0]}")
        return 1

    changed = 0
    out = []
    for instance, line in scopes(lines):
        entry = ENTRY.match(line)
        if entry:
            name = re.sub(r"\\(.)", r"\1", entry.group(2))
            key = (instance, name)
            if key in pins_of:
                line = entry.group(1) + entry.group(2) + clock_values[pins_of[key]]
                changed += 1
            elif name in nets_of and nets_of[name] in net_values:
                line = entry.group(1) + entry.group(2) + net_values[nets_of[name]]
                changed += 1
        out.append(line)
    Path(target).write_text("\n".join(out) + "\n")
    print(f"open_gates: {gates} leaf gates held open, {changed} entries of {source} changed in {target}")
    return 0 if changed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
