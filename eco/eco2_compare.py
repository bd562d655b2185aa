# ---------------------------------------------------------------------------
# eco2_compare.py  Check that an ECO DEF changes only its changed nets
# ---------------------------------------------------------------------------
# python3 eco/eco2_compare.py START.def FINAL.def CHANGES.json [--lef SRAM.lef] [--windows FILE] [--nets FILE]

import argparse
import collections
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco2_layout import (CELL_LEF, TECH_LEF, UPPER_LAYERS, Def, Geometry, Lef, LayoutError, ShapeIndex, Wiring,
                         distance, place_rect)


def section_of(design, index):
    for name, (start, end) in design.sections.items():
        if start <= index <= end:
            return name
    return "header"


WINDOW_MARGIN = 5000
FILL = re.compile(r"-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def merge_boxes(boxes):
    boxes = list(boxes)
    merged = True
    while merged:
        merged = False
        for first in range(len(boxes)):
            for second in range(first + 1, len(boxes)):
                a, b = boxes[first], boxes[second]
                if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                    boxes[first] = (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))
                    del boxes[second]
                    merged = True
                    break
            if merged:
                break
    return sorted(boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("changes")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--windows", help="file for the areas around the changed nets, one box a line")
    parser.add_argument("--nets", help="file for the names of the changed nets")
    arguments = parser.parse_args()
    began = time.time()
    faults = []

    with open(arguments.changes) as channel:
        changes = json.load(channel)["nets"]
    try:
        start = Def(arguments.start)
        final = Def(arguments.final)
        lef = Lef([TECH_LEF, CELL_LEF] + arguments.lef, final.units)
        geometry = Geometry(lef, final)
    except LayoutError as error:
        print(f"eco2_compare: {error}", file=sys.stderr)
        return 2

    # -----------------------------------------------------------------------
    # Everything outside the NETS section
    # -----------------------------------------------------------------------
    start_nets, final_nets = start.section("NETS"), final.section("NETS")
    parts = [("before NETS", start.lines[:start_nets[0]], final.lines[:final_nets[0]], 0),
             ("after NETS", start.lines[start_nets[1]:], final.lines[final_nets[1]:], start_nets[1])]
    for label, old, new, offset in parts:
        if old == new:
            continue
        differing = collections.Counter()
        for index, (old_line, new_line) in enumerate(zip(old, new)):
            if old_line != new_line:
                differing[section_of(start, index + offset)] += 1
        if len(old) != len(new):
            differing["line count"] += abs(len(old) - len(new))
        faults.append(f"{label}: lines differ in " + ", ".join(f"{name} ({count})" for name, count in differing.items()))
    sections = [name for name in start.sections if name != "NETS"]

    # -----------------------------------------------------------------------
    # Nets that the ECO leaves alone
    # -----------------------------------------------------------------------
    created = [name for name in final.nets if name not in start.nets]
    for name in created:
        if name not in changes:
            faults.append(f"net {name} is new but not among the changed nets")
    for name in start.nets:
        if name not in final.nets:
            faults.append(f"net {name} is missing from the result")
    declared = int(final.lines[final_nets[0]].split()[1])
    if declared != len(final.nets) or declared != len(start.nets) + len(created):
        faults.append(f"NETS declares {declared} nets, the section holds {len(final.nets)}")
    held = 0
    for name, (first, last) in start.nets.items():
        if name in changes or name not in final.nets:
            continue
        final_first, final_last = final.nets[name]
        if start.lines[first:last + 1] != final.lines[final_first:final_last + 1]:
            old, new = start.net(name), final.net(name)
            moved = len(collections.Counter(s.text for s in old.statements)
                        - collections.Counter(s.text for s in new.statements))
            faults.append(f"held net {name} differs ({moved} statements moved or removed)")
        else:
            held += 1

    # -----------------------------------------------------------------------
    # Changed nets: wiring, pins, opens and shorts
    # -----------------------------------------------------------------------
    rows = []
    added_shapes = {}
    boxes_by_net = {}
    for name, entry in changes.items():
        if name not in final.nets:
            faults.append(f"changed net {name} is missing from the result")
            continue
        new = final.net(name)
        old = start.net(name) if name in start.nets else None
        old_count = collections.Counter(s.text for s in old.statements) if old else collections.Counter()
        new_count = collections.Counter(s.text for s in new.statements)
        added = new_count - old_count
        removed = old_count - new_count
        upper_changed = 0
        for statements, rule in ((added, new.rule), (removed, old.rule if old else None)):
            for text in statements.elements():
                statement = next(s for s in (new.statements if statements is added else old.statements)
                                 if s.text == text)
                if geometry.statement_layers(statement, rule) & UPPER_LAYERS:
                    upper_changed += 1
        if upper_changed:
            faults.append(f"changed net {name}: {upper_changed} statements on met4, via4 or met5 added or removed")
        pins = set(new.connections)
        for terminal in entry["gained"]:
            if tuple(terminal) not in pins:
                faults.append(f"changed net {name} lacks its new pin {' '.join(terminal)}")
        for terminal in entry["lost"]:
            if tuple(terminal) in pins:
                faults.append(f"changed net {name} still holds {' '.join(terminal)}")
        opens = 0
        if len(new.connections) >= 2:
            try:
                wiring = Wiring(geometry, new, new.connections)
            except LayoutError as error:
                faults.append(f"changed net {name}: {error}")
                continue
            groups = wiring.groups(set(range(len(new.statements))), new.connections)
            opens = len(set(groups.values())) - 1
            if opens:
                faults.append(f"changed net {name} is open: its pins form {opens + 1} groups")
        added_shapes[name] = [shape for statement in new.statements if statement.text in added
                              for shape in geometry.statement_shapes(statement, new.rule)]
        touched = [rect for _, rect, _ in added_shapes[name]]
        if old:
            touched += [rect for statement in old.statements if statement.text in removed
                        for _, rect, _ in geometry.statement_shapes(statement, old.rule)]
        if touched:
            boxes_by_net[name] = (min(r[0] for r in touched), min(r[1] for r in touched),
                                  max(r[2] for r in touched), max(r[3] for r in touched))
        rows.append((name, entry["class"], sum(added.values()), sum(removed.values()), opens))

    # Shorts: new shapes of a changed net on pins of other nets or on supply pins
    owners = final.connections()
    boxes = [rect for shapes in added_shapes.values() for _, rect, _ in shapes]
    pins_near = ShapeIndex()
    if boxes:
        window = (min(b[0] for b in boxes) - 5000, min(b[1] for b in boxes) - 5000,
                  max(b[2] for b in boxes) + 5000, max(b[3] for b in boxes) + 5000)
        probe = ShapeIndex(step=20000)
        for rect in boxes:
            probe.add("any", rect, "wire")
        for inst, (master, x, y, orient) in final.components.items():
            if not (window[0] <= x <= window[2] and window[1] <= y <= window[3]):
                continue
            macro = lef.macros.get(master)
            if macro is None:
                continue
            outline = (x, y, x + macro.width, y + macro.height)
            if not probe.touching("any", outline):
                continue
            for pin_name, pin in macro.pins.items():
                for layer, rect in pin.shapes:
                    pins_near.add(layer, place_rect(rect, macro.width, macro.height, orient, x, y), (inst, pin_name))
    shorts = 0
    for name, shapes in added_shapes.items():
        for layer, rect, _ in shapes:
            for terminal in pins_near.touching(layer, rect):
                if owners.get(terminal) != name:
                    shorts += 1
                    faults.append(f"changed net {name} touches {terminal[0]} {terminal[1]} on {layer}, "
                                  f"which is on {owners.get(terminal, 'no net')}")

    # Metal fill within spacing of the new wiring. The router kept clear of
    # it in the scratch design, and the rule check may not read fill.
    fill_faults = 0
    if boxes and "FILLS" in final.sections:
        fills = ShapeIndex()
        first, last = final.section("FILLS")
        for line in final.lines[first + 1:last]:
            match = FILL.search(line)
            if match:
                rect = tuple(int(value) for value in match.groups()[1:])
                if rect[2] >= window[0] and rect[0] <= window[2] and rect[3] >= window[1] and rect[1] <= window[3]:
                    fills.add(match.group(1), rect, rect)
        for name, shapes in added_shapes.items():
            for layer, rect, _ in shapes:
                if layer not in lef.layers or lef.layers[layer].kind != "ROUTING":
                    continue
                room = lef.layers[layer].spacing - 1
                near = [fill for fill in fills.touching(layer, (rect[0] - room, rect[1] - room, rect[2] + room,
                                                               rect[3] + room))
                        if distance(rect, fill) <= room]
                if near:
                    fill_faults += len(near)
                    faults.append(f"changed net {name} comes within {room + 1} of metal fill on {layer} at {rect}")

    # Areas around the changed wiring, for the rule check of both DEFs
    windows = merge_boxes([(b[0] - WINDOW_MARGIN, b[1] - WINDOW_MARGIN, b[2] + WINDOW_MARGIN, b[3] + WINDOW_MARGIN)
                           for b in boxes_by_net.values()])
    if arguments.windows:
        with open(arguments.windows, "w") as channel:
            channel.writelines(" ".join(str(value) for value in box) + "\n" for box in windows)
    if arguments.nets:
        with open(arguments.nets, "w") as channel:
            channel.writelines(name + "\n" for name in changes)

    # -----------------------------------------------------------------------
    # Report
    # -----------------------------------------------------------------------
    print(f"eco2_compare: {arguments.final} against {arguments.start}, {time.time() - began:.0f} s")
    print(f"Sections outside NETS ({', '.join(sections)}): "
          f"{'equal' if not any(f.startswith(('before', 'after')) for f in faults) else 'DIFFER'}")
    print(f"Held nets equal line for line: {held} of {len(start.nets) - len([n for n in changes if n in start.nets])}")
    print(f"{'Changed net':44s} {'Class':15s} {'Added':>6s} {'Removed':>8s} {'Opens':>6s}")
    for name, kind, added, removed, opens in rows:
        print(f"{name:44s} {kind:15s} {added:6d} {removed:8d} {opens:6d}")
    print(f"Shorts of new wiring to other pins: {shorts}")
    print(f"New wiring within spacing of metal fill: {fill_faults}")
    print(f"Areas around the changed wiring: {len(windows)}")
    if faults:
        for fault in faults[:50]:
            print(f"eco2_compare: {fault}")
        print(f"eco2_compare: FAIL, {len(faults)} faults")
        return 1
    print("eco2_compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
