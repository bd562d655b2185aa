# ---------------------------------------------------------------------------
# eco2_report.py  Route, rule, antenna and timing figures of an ECO
# ---------------------------------------------------------------------------
# python3 eco/eco2_report.py WORK_DIR CHECK_DIR TIMING_DIR

import argparse
import json
import os
import re
import sys


def antenna_worst(path):
    """Worst ratio of one net against its rule, with the rule's layer and kind."""
    worst = (0.0, None)
    with open(path) as channel:
        lines = channel.read().splitlines()
    layer = None
    for index, line in enumerate(lines):
        match = re.match(r"\s*Layer:\s*(\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*(Partial|Cumulative) area ratio:\s*([\d.]+)", line)
        if match and index + 1 < len(lines):
            required = re.match(r"\s*Required ratio:\s*([\d.]+)\s*\((.*)\)", lines[index + 1])
            if required and float(required.group(1)) > 0:
                ratio = float(match.group(2)) / float(required.group(1))
                if ratio > worst[0]:
                    worst = (ratio, f"{match.group(2)} of {required.group(1)}, {required.group(2).lower()} on {layer}")
    return worst


def antennas(check_dir, label):
    result = {}
    listing = os.path.join(check_dir, f"nets_{label}.txt")
    with open(listing) as channel:
        for line in channel:
            name, report = line.rsplit(None, 1)
            if report != "-":
                result[name] = antenna_worst(os.path.join(check_dir, report))
    return result


def rule_faults(check_dir, label):
    counts = []
    number = 0
    while os.path.exists(os.path.join(check_dir, f"drc_{label}_{number}.rpt")):
        with open(os.path.join(check_dir, f"drc_{label}_{number}.rpt")) as channel:
            counts.append(channel.read().count("violation type:"))
        number += 1
    return counts


def timing(path):
    design, nets = None, {}
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if words[0] == "design":
                design = dict(zip(words[3::2], words[4::2]))
            elif words[0] == "net":
                setup = words.index("setup") if "setup" in words else None
                hold = words.index("hold") if "hold" in words else None
                nets[words[1]] = (words[setup + 1] if setup else "-", words[hold + 1] if hold else "-")
    return design, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("check")
    parser.add_argument("timing")
    arguments = parser.parse_args()
    faults = []

    with open(os.path.join(arguments.work, "route_summary.json")) as channel:
        route = json.load(channel)

    print("1. Routing")
    print()
    print(f"Nets routed in full: {route['routed_nets']}, branches: {route['branches']}, "
          f"held nets: {route['held_nets']}, router violations on changed nets: {route['violations']}")
    seconds = route["seconds"]
    print(f"Run time: scratch design {seconds['scratch']} s, router session {seconds['router']} s, "
          f"splice {seconds['splice']} s")
    totals = {}
    for lengths in route["wire_um"].values():
        for layer, length in lengths.items():
            totals[layer] = totals.get(layer, 0.0) + length
    print("Wire length of the new wiring, um: " + ", ".join(f"{layer} {length:.1f}" for layer, length in totals.items()))
    print()

    print("2. Design rules around the change")
    print()
    before, after = rule_faults(arguments.check, "before"), rule_faults(arguments.check, "after")
    if not after or len(before) != len(after):
        faults.append("rule check reports are missing")
    print(f"{'Area':>4s} {'Before':>7s} {'After':>6s}")
    for number, (old, new) in enumerate(zip(before, after)):
        print(f"{number:4d} {old:7d} {new:6d}")
        if new > old:
            faults.append(f"area {number} has {new - old} more rule violations")
    print()

    print("3. Antennas of the changed nets")
    print()
    old_antennas, new_antennas = antennas(arguments.check, "before"), antennas(arguments.check, "after")
    print(f"{'Net':44s} {'Before':>7s} {'After':>6s}  Worst entry after")
    for name, (ratio, entry) in new_antennas.items():
        old = old_antennas.get(name)
        print(f"{name:44s} {(f'{old[0]:.3f}' if old else '-'):>7s} {ratio:6.3f}  {entry or '-'}")
        if ratio >= 1.0:
            faults.append(f"net {name} breaks the antenna rule ({entry})")
    print()

    print("4. Timing on extracted wires")
    print()
    print(f"{'Mode':6s} {'Figure':12s} {'Before':>8s} {'After':>8s}")
    per_net = {}
    for mode in ("func", "shift"):
        old_design, old_nets = timing(os.path.join(arguments.timing, f"before_{mode}.txt"))
        new_design, new_nets = timing(os.path.join(arguments.timing, f"after_{mode}.txt"))
        for key in ("setup_slow", "hold_fast", "tns_slow", "slew", "cap"):
            print(f"{mode:6s} {key:12s} {old_design[key]:>8s} {new_design[key]:>8s}")
        for key in ("setup_slow", "hold_fast"):
            if float(new_design[key]) < 0:
                faults.append(f"{mode} {key} is {new_design[key]} ns after the ECO")
        for name, values in new_nets.items():
            per_net.setdefault(name, {})[mode] = (old_nets.get(name), values)
    print()
    print(f"{'Net':44s} {'Mode':6s} {'Setup before':>12s} {'after':>7s} {'Hold before':>11s} {'after':>7s}")
    for name, modes in per_net.items():
        for mode, (old, new) in modes.items():
            old = old or ("-", "-")
            print(f"{name:44s} {mode:6s} {old[0]:>12s} {new[0]:>7s} {old[1]:>11s} {new[1]:>7s}")
            for value, kind in ((new[0], "setup"), (new[1], "hold")):
                if value not in ("-", "none") and float(value) < 0:
                    faults.append(f"{mode} {kind} through {name} is {value} ns")
    print()
    for fault in faults:
        print(f"eco2_report: {fault}")
    print(f"eco2_report: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
