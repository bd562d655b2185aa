# ---------------------------------------------------------------------------
# eco2_report.py  Route, rule, antenna and timing figures of an ECO
# ---------------------------------------------------------------------------
# python3 eco/eco2_report.py WORK_DIR CHECK_DIR TIMING_DIR [--changes CHANGES.json] [--edge NS]

import argparse
import collections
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
    """Whole-design figures, worst setup and hold through each changed net,
    and the driver, edge, length and load of each changed net."""
    design, nets, drives = None, {}, {}
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "design":
                design = dict(zip(words[3::2], words[4::2]))
            elif words[0] == "net":
                setup = words.index("setup") if "setup" in words else None
                hold = words.index("hold") if "hold" in words else None
                nets[words[1]] = (words[setup + 1] if setup else "-", words[hold + 1] if hold else "-")
            elif words[0] == "drive":
                drives[words[1]] = {"driver": words[2], "cell": words[3], "edge": float(words[4]),
                                    "length": float(words[5]), "load": float(words[6]), "fanout": int(words[7]),
                                    "span": float(words[8])}
    return design, nets, drives


def limit_misses(path):
    """Pins of a limit report that break their limit, as (kind, pin, limit, value)."""
    misses = []
    if not os.path.exists(path):
        return None
    kind = None
    with open(path) as channel:
        for line in channel:
            stripped = line.strip()
            if stripped in ("max slew", "max capacitance"):
                kind = stripped
            elif "VIOLATED" in stripped and kind:
                words = stripped.split()
                misses.append((kind, words[0], words[1], words[2]))
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("check")
    parser.add_argument("timing")
    parser.add_argument("--changes", help="changes.json of the edit, for the classes of the changed nets")
    parser.add_argument("--edge", type=float, default=0.75, help="edge of a driver that sign-off allows at ss, ns")
    arguments = parser.parse_args()
    faults = []

    with open(os.path.join(arguments.work, "route_summary.json")) as channel:
        route = json.load(channel)

    print("1. Changed nets")
    print()
    if arguments.changes:
        with open(arguments.changes) as channel:
            changes = json.load(channel)["nets"]
        classes = collections.Counter(entry["class"] for entry in changes.values())
        print(f"{len(changes)} changed nets: " + ", ".join(f"{count} {name}" for name, count in sorted(classes.items())))
        for name, entry in changes.items():
            if entry["class"] in ("reroute", "freed") and not name.startswith("spare_"):
                print(f"  {name:44s} {entry['class']:8s} {entry.get('reason', '')}")
    print()

    print("2. Routing")
    print()
    print(f"Nets routed in full: {route['routed_nets']} ({len(route.get('freed', {}))} freed), "
          f"branches: {route['branches']}, held nets: {route['held_nets']}, rounds: {route.get('rounds', 1)}, "
          f"router violations on changed nets: {route['violations']}")
    seconds = route["seconds"]
    print("Run time: " + ", ".join(f"{key} {value} s" for key, value in seconds.items()))
    totals = collections.Counter()
    for lengths in route["wire_um"].values():
        totals.update(lengths)
    print("Wire length of the new wiring, um: " + ", ".join(f"{layer} {length:.1f}" for layer, length in totals.items()))
    print()

    print("3. Design rules around the change")
    print()
    before, after = rule_faults(arguments.check, "before"), rule_faults(arguments.check, "after")
    if not after or len(before) != len(after):
        faults.append("rule check reports are missing")
    print(f"Areas: {len(after)}, violations before: {sum(before)}, after: {sum(after)}")
    for number, (old, new) in enumerate(zip(before, after)):
        if old or new:
            print(f"  area {number:4d} {old:7d} {new:6d}")
        if new > old:
            faults.append(f"area {number} has {new - old} more rule violations")
    print()

    print("4. Antennas of the changed nets, worst first")
    print()
    old_antennas, new_antennas = antennas(arguments.check, "before"), antennas(arguments.check, "after")
    print(f"{'Net':44s} {'Before':>7s} {'After':>6s}  Worst entry after")
    for name, (ratio, entry) in sorted(new_antennas.items(), key=lambda item: -item[1][0]):
        old = old_antennas.get(name)
        print(f"{name:44s} {(f'{old[0]:.3f}' if old else '-'):>7s} {ratio:6.3f}  {entry or '-'}")
        if ratio >= 1.0:
            faults.append(f"net {name} breaks the antenna rule ({entry})")
    print()

    print("5. Timing on extracted wires")
    print()
    print(f"{'Mode':6s} {'Figure':12s} {'Before':>8s} {'After':>8s}")
    per_net = {}
    drives = {}
    for mode in ("func", "shift"):
        old_design, old_nets, _ = timing(os.path.join(arguments.timing, f"before_{mode}.txt"))
        new_design, new_nets, new_drives = timing(os.path.join(arguments.timing, f"after_{mode}.txt"))
        drives = drives or new_drives
        for key in ("setup_slow", "hold_fast", "tns_slow", "slew", "cap"):
            print(f"{mode:6s} {key:12s} {old_design[key]:>8s} {new_design[key]:>8s}")
        for key in ("setup_slow", "hold_fast"):
            if float(new_design[key]) < 0:
                faults.append(f"{mode} {key} is {new_design[key]} ns after the ECO")
        for name, values in new_nets.items():
            per_net.setdefault(name, {})[mode] = (old_nets.get(name), values)
    print()

    print("Worst paths through the changed nets (ns):")
    for mode in ("func", "shift"):
        for column, kind in ((0, "setup"), (1, "hold")):
            timed = [(float(modes[mode][1][column]), name) for name, modes in per_net.items()
                     if mode in modes and modes[mode][1][column] not in ("-", "none")]
            if timed:
                value, name = min(timed)
                print(f"  {mode:6s} {kind:6s} {value:+8.3f} through {name} ({len(timed)} nets timed)")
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

    print("Slew and load misses against the Liberty and constraint limits:")
    for mode in ("func", "shift"):
        counts = {}
        for label in ("before", "after"):
            misses = limit_misses(os.path.join(arguments.timing, f"{label}_{mode}_limits.rpt"))
            if misses is None:
                faults.append(f"limit report of {label} {mode} is missing")
                continue
            counts[label] = len(misses)
            print(f"  {label:6s} {mode:6s} {len(misses)} misses")
            for kind, pin, limit, value in misses:
                print(f"    {kind:16s} {pin:50s} limit {limit:>7s} value {value:>7s}")
        if counts.get("after", 0) > counts.get("before", 0):
            faults.append(f"{mode}: the ECO adds {counts['after'] - counts['before']} slew or load misses")
    print()

    edges = sorted(((drive["edge"], name, drive) for name, drive in drives.items()), reverse=True)
    slow = [(edge, name, drive) for edge, name, drive in edges if edge > arguments.edge]
    print(f"Changed nets whose driver's edge exceeds {arguments.edge} ns, of {len(drives)}: {len(slow)}")
    print(f"  {'Net':44s} {'Driver':40s} {'Cell':26s} {'Edge ns':>7s} {'Wire um':>8s} {'Span um':>8s} "
          f"{'Load fF':>8s} {'Loads':>5s}")
    for edge, name, drive in slow or edges[:5]:
        print(f"  {name:44s} {drive['driver']:40s} {drive['cell']:26s} {edge:7.3f} {drive['length']:8.1f} "
              f"{drive['span']:8.1f} {drive['load']:8.1f} {drive['fanout']:5d}")
    print("  (span: half the perimeter of the box around the net's pins)")
    if not slow:
        print("  (none; the five slowest are listed)")
    print()

    times = os.path.join(arguments.work, "times.txt")
    if os.path.exists(times):
        print("6. Run time of each step")
        print()
        with open(times) as channel:
            print(channel.read().rstrip())
        print()

    for fault in faults:
        print(f"eco2_report: {fault}")
    print(f"eco2_report: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
