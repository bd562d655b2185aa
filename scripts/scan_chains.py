# ---------------------------------------------------------------------------
# scan_chains.py  Scan chain lengths from the netlist and the stitch report
# ---------------------------------------------------------------------------
# python3 scripts/scan_chains.py NETLIST REPORT|- LENGTHS_OUT

import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import netlist

CHAINS = 16
LOCKUP = re.compile(r"sky130_fd_sc_hd__dlxtn_\d+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf\w+_\d+$")


def report_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0].isdigit():
                lengths[int(fields[0])] = int(fields[1])
    return lengths


def trace(design, drivers, loads, chain):
    """Flip-flops, lockup latches and inversions from scan_in[i] to scan_out[i]."""
    net = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    flops = 0
    latches = 0
    inversions = 0
    seen = set()
    while True:
        frontier = [(net, 0)]
        found = []
        reached = None
        while frontier:
            current, inverted = frontier.pop()
            for load, pin in loads.get(current, []):
                if load == "PORT":
                    if pin == scan_out:
                        reached = inverted
                    continue
                if (pin == "SCD" and SCAN_FLOP.match(load.cell)) or (pin == "D" and LOCKUP.match(load.cell)):
                    found.append((load, inverted))
                elif netlist.inversion(load.cell) is not None:
                    output = load.pins.get("X") or load.pins.get("Y")
                    frontier.append((output, inverted ^ netlist.inversion(load.cell)))
        if reached is not None and not found:
            return flops, latches, inversions ^ reached, None
        if len(found) != 1 or reached is not None:
            return flops, latches, inversions, f"{len(found)} scan loads after net {netlist.plain(net)}"
        element, inverted = found[0]
        if element.name in seen:
            return flops, latches, inversions, f"loop at {netlist.plain(element.name)}"
        seen.add(element.name)
        inversions ^= inverted
        if LOCKUP.match(element.cell):
            latches += 1
        else:
            flops += 1
        net = element.pins.get("Q")
        if net is None:
            return flops, latches, inversions, f"{netlist.plain(element.name)} has no output"


def main(arguments):
    if len(arguments) != 3:
        print("usage: scan_chains.py NETLIST REPORT|- LENGTHS_OUT")
        return 2
    netlist_path, report_path, lengths_path = arguments
    design = netlist.Netlist(netlist_path)
    drivers, loads = design.connectivity(netlist.pin_directions())

    expected = {}
    if report_path != "-":
        if not os.path.exists(report_path):
            print(f"scan_chains: FAIL, stitch report {report_path} not found")
            return 1
        expected = report_lengths(report_path)
        if sorted(expected) != list(range(CHAINS)):
            print(f"scan_chains: FAIL, {report_path} lists chains {sorted(expected)}")
            return 1

    scan_flops = sum(1 for instance in design.instances if SCAN_FLOP.match(instance.cell))
    failures = 0
    lengths = []
    chained = 0
    print(f"scan_chains: {netlist_path}, {scan_flops} scan flip-flops")
    print(" chain  traced  report  lockups  inverted  status")
    for chain in range(CHAINS):
        flops, latches, inversions, problem = trace(design, drivers, loads, chain)
        chained += flops
        wanted = expected.get(chain, flops)
        status = "ok"
        if problem:
            status = problem
        elif flops != wanted:
            status = "traced length differs from the report"
        if status != "ok":
            failures += 1
        lengths.append(wanted)
        print(f" {chain:5d}  {flops:6d}  {expected.get(chain, '-'):>6}  {latches:7d}  {'yes' if inversions else 'no':>8}  {status}")
    if chained != scan_flops:
        print(f"scan_chains: {chained} of {scan_flops} scan flip-flops are on chains")
        failures += 1

    with open(lengths_path, "w") as handle:
        for length in lengths:
            handle.write(f"{length:x}\n")
    print(f"scan_chains: lengths written to {lengths_path} from the {'stitch report' if expected else 'netlist'}")
    if failures:
        print(f"scan_chains: FAIL, {failures} problems in the netlist's chains")
        return 1
    print("scan_chains: PASS, every chain traced from scan_in to scan_out")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
