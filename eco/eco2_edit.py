# ---------------------------------------------------------------------------
# eco2_edit.py  Netlist edits applied to the NETS section of a DEF
# ---------------------------------------------------------------------------
# python3 eco/eco2_edit.py START.def EDITS PATCHED.def CHANGES.json [--lef SRAM.lef]

import argparse
import collections
import json
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco2_layout import (CELL_LEF, ROUTING_LAYERS, TECH_LEF, UPPER_LAYERS, Def, Geometry, Lef, LayoutError,
                         ShapeIndex, Wiring, choose_tap, overlaps, read_edits, render_net)


def fail(message):
    print(f"eco2_edit: {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Pins and stubs
# ---------------------------------------------------------------------------
def shut_in(geometry, terminal, blockers):
    """True where every way into a li1 pin through a met1 contact would meet
    or come too close to the blocking met1 shapes."""
    spacing = geometry.lef.layers["met1"].spacing
    pads = []
    for name in ("L1M1_PR", "L1M1_PR_R"):
        shapes = dict((layer, rect) for layer, rect in geometry.lef.vias.get(name, []))
        if "mcon" in shapes and "met1" in shapes:
            pads.append((shapes["mcon"], shapes["met1"]))
    for layer, pin in geometry.terminal_shapes(*terminal):
        if layer != "li1":
            continue
        for cut, pad in pads:
            for x in range(pin[0] - cut[0], pin[2] - cut[2] + 1, 10):
                for y in range(pin[1] - cut[1], pin[3] - cut[3] + 1, 10):
                    room = (x + pad[0] - spacing + 1, y + pad[1] - spacing + 1,
                            x + pad[2] + spacing - 1, y + pad[3] + spacing - 1)
                    if not any(overlaps(room, blocker) for blocker in blockers):
                        return False
    return True


def trim(wiring, lost, remaining):
    """Statements to take out so that the wiring leaves the lost pins, or a reason why it can't."""
    everything = set(range(len(wiring.shapes)))
    forced = set()
    for terminal in lost:
        forced |= wiring.contacts[terminal]
    for number in sorted(forced):
        if wiring.upper(number):
            return None, f"the wiring on {sorted(wiring.layers[number] & UPPER_LAYERS)} lands on a lost pin"
    before = wiring.groups(everything, remaining)
    alive = everything - forced
    queue = sorted({other for number in forced for other in wiring.neighbours[number]} & alive)
    # What lands on kept met4 wiring stays too, or its via's met3 pad would
    # be left alone and short of the minimum area.
    while queue:
        number = queue.pop()
        if number not in alive or wiring.upper(number):
            continue
        if any(wiring.upper(other) for other in wiring.neighbours[number]):
            continue
        if wiring.dangling(number, alive, remaining):
            alive.discard(number)
            queue.extend(sorted(wiring.neighbours[number] & alive))
    after = wiring.groups(alive, remaining)
    for first in remaining:
        for second in remaining:
            if (before[first] == before[second]) != (after[first] == after[second]):
                return None, f"taking the wiring off the lost pins parts {first[0]} {first[1]} from {second[0]} {second[1]}"
    return everything - alive, None


# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("edits")
    parser.add_argument("patched")
    parser.add_argument("changes")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros beyond the kit's cells")
    arguments = parser.parse_args()
    began = time.time()

    try:
        edits = read_edits(arguments.edits)
        design = Def(arguments.start)
        lef = Lef([TECH_LEF, CELL_LEF] + arguments.lef, design.units)
        geometry = Geometry(lef, design)
        owner = design.connections()
    except LayoutError as error:
        fail(str(error))

    members = {}
    created = []

    def pins_of(net):
        if net not in members:
            members[net] = list(design.net(net).connections) if net in design.nets else []
        return members[net]

    touched_pins = []
    for op, inst, pin, net in edits:
        if op == "create":
            if net in design.nets or net in created:
                fail(f"create {net}: the net exists")
            created.append(net)
            members[net] = []
            continue
        component = design.components.get(inst)
        if component is None:
            fail(f"{op} {inst} {pin}: no such instance")
        macro = lef.macros.get(component[0])
        if macro is None or pin not in macro.pins:
            fail(f"{op} {inst} {pin}: {component[0]} has no pin {pin}")
        if macro.pins[pin].use in ("POWER", "GROUND"):
            fail(f"{op} {inst} {pin}: supply pins are not edited")
        terminal = (inst, pin)
        touched_pins.append(terminal)
        present = owner.get(terminal)
        if op == "connect" and net not in design.nets and net not in created:
            fail(f"connect {inst} {pin} {net}: no such net (create it first)")
        if op == "disconnect" and present is None:
            fail(f"disconnect {inst} {pin}: the pin is on no net")
        if present == net:
            print(f"eco2_edit: {inst} {pin} is on {net} already")
            continue
        if present is not None:
            pins_of(present).remove(terminal)
            del owner[terminal]
        if op == "connect":
            pins_of(net).append(terminal)
            owner[terminal] = net

    # -----------------------------------------------------------------------
    # Checks on the edited netlist
    # -----------------------------------------------------------------------
    for terminal in touched_pins:
        if geometry.pin_direction(*terminal) == "INPUT" and terminal not in owner:
            fail(f"the edits leave input {terminal[0]} {terminal[1]} unconnected")
    for net, pins in members.items():
        drivers = [terminal for terminal in pins if geometry.pin_direction(*terminal) in ("OUTPUT", "INOUT")]
        loads = [terminal for terminal in pins if geometry.pin_direction(*terminal) == "INPUT"]
        if len([terminal for terminal in drivers if geometry.pin_direction(*terminal) == "OUTPUT"]) > 1:
            fail(f"net {net} would have {len(drivers)} drivers: " + ", ".join(" ".join(d) for d in drivers))
        if loads and not drivers:
            fail(f"net {net} would drive {len(loads)} inputs from nothing, such as {' '.join(loads[0])}")
        if net in created and len(pins) < 2:
            fail(f"new net {net} has {len(pins)} pins")

    # -----------------------------------------------------------------------
    # Class of each changed net, and its wiring
    # -----------------------------------------------------------------------
    changes = {}
    kept = {}
    for net, pins in members.items():
        old = design.net(net) if net in design.nets else None
        old_pins = old.connections if old else []
        gained = [terminal for terminal in pins if terminal not in old_pins]
        lost = [terminal for terminal in old_pins if terminal not in pins]
        if not gained and not lost:
            continue
        entry = {"gained": [list(t) for t in gained], "lost": [list(t) for t in lost], "removed": 0}
        statements = old.statements if old else []
        if old is None or not statements:
            entry["class"] = "new"
            entry["route"] = "full" if len(pins) >= 2 else "none"
            statements = []
        else:
            entry["class"] = "gained"
            entry["route"] = "branch"
            try:
                wiring = Wiring(geometry, old, old_pins)
            except LayoutError as error:
                fail(f"net {net}: {error}")
            entry["upper"] = sum(1 for number in range(len(statements)) if wiring.upper(number))
            for terminal in gained:
                index = ShapeIndex()
                for layer, rect in geometry.terminal_shapes(*terminal):
                    index.add(layer, rect, terminal)
                for shapes in wiring.shapes:
                    if any(index.touching(layer, rect) for layer, rect, _ in shapes):
                        fail(f"net {net} already has wiring on the new pin {' '.join(terminal)}")
            if lost and gained and not entry["upper"]:
                # A net that swaps pins is routed anew rather than trimmed and
                # branched: what the trim leaves may be a stub at the driver.
                entry["class"] = "reroute"
                entry["route"] = "full" if len(pins) >= 2 else "none"
                entry["reason"] = f"it loses {len(lost)} pins and gains {len(gained)}"
                entry["removed"] = len(statements)
                statements = []
            elif lost:
                remaining = [terminal for terminal in old_pins if terminal in pins]
                removed, reason = trim(wiring, lost, remaining)
                if removed is None:
                    if entry["upper"]:
                        fail(f"net {net} loses {' '.join(lost[0])} and has {entry['upper']} statements on "
                             f"met4 to met5, so it can be neither trimmed nor routed anew: {reason}")
                    entry["class"] = "reroute"
                    entry["route"] = "full"
                    entry["reason"] = reason
                    entry["removed"] = len(statements)
                    statements = []
                else:
                    entry["class"] = "trimmed+gained" if gained else "trimmed"
                    entry["route"] = "branch" if gained else "none"
                    entry["removed"] = len(removed)
                    statements = [statement for number, statement in enumerate(statements) if number not in removed]
                    if len(pins) < 2:
                        entry["route"] = "none"
        entry["pins"] = len(pins)
        changes[net] = entry
        kept[net] = statements

    # -----------------------------------------------------------------------
    # Pins shut in by the wiring that changed nets keep
    # -----------------------------------------------------------------------
    # A trimmed tie net still runs its met1 over the spare inputs that it
    # lost, so the router finds no way into them. Such a net is routed anew
    # where it has nothing on met4 or met5.
    covers = ShapeIndex()
    for net, entry in changes.items():
        for terminal in entry["gained"]:
            for layer, rect in geometry.terminal_shapes(*terminal):
                if layer == "li1":
                    covers.add("met1", rect, tuple(terminal))
    for net, entry in changes.items():
        if not kept[net]:
            continue
        old = design.net(net)
        over = collections.defaultdict(list)
        for statement in kept[net]:
            for layer, rect, _ in geometry.statement_shapes(statement, old.rule):
                for terminal in covers.touching(layer, rect):
                    if list(terminal) not in entry["gained"]:
                        over[terminal].append(rect)
        shut = {terminal for terminal, rects in over.items() if shut_in(geometry, terminal, rects)}
        if not shut:
            continue
        names = ", ".join(" ".join(terminal) for terminal in sorted(shut))
        if entry.get("upper"):
            print(f"eco2_edit: warning: net {net} keeps wiring over {names} and has met4 or met5 wiring")
            continue
        entry["class"] = "reroute"
        entry["route"] = "full" if entry["pins"] >= 2 else "none"
        entry["reason"] = f"its wiring runs over {names}"
        entry["removed"] = len(old.statements)
        kept[net] = []

    # -----------------------------------------------------------------------
    # Tap of each branch
    # -----------------------------------------------------------------------
    # A branch ends on a straight piece of the wire that its net keeps. A net
    # with no such piece is routed anew where it has nothing on met4 or met5.
    for net, entry in changes.items():
        if entry["route"] != "branch":
            continue
        old = design.net(net)
        taken = []
        for terminal in entry["gained"]:
            tap = choose_tap(geometry, kept[net], old.rule, tuple(terminal), taken)
            if tap is None:
                break
            taken.append(tap)
        else:
            continue
        reason = f"no straight wire on {'-'.join(ROUTING_LAYERS)} for a branch to {' '.join(terminal)}"
        if entry.get("upper"):
            fail(f"net {net} has {entry['upper']} statements on met4 to met5 and {reason}")
        entry["class"] = "reroute"
        entry["route"] = "full"
        entry["reason"] = reason
        entry["removed"] = len(old.statements)
        kept[net] = []

    rendered = {}
    for net, entry in changes.items():
        entry["statements"] = len(kept[net])
        if net in design.nets:
            rendered[net] = design.net(net).render(members[net], kept[net])
        else:
            rendered[net] = render_net(net, members[net], "+ USE SIGNAL", [])

    # -----------------------------------------------------------------------
    # Patched DEF
    # -----------------------------------------------------------------------
    start, end = design.section("NETS")
    count = len(design.nets) + len(created)
    with open(arguments.patched + ".tmp", "w") as channel:
        channel.writelines(design.lines[:start])
        channel.write(f"NETS {count} ;\n")
        position = start + 1
        for net, (first, last) in design.nets.items():
            channel.writelines(design.lines[position:first])
            if net in rendered:
                channel.writelines(rendered[net])
            else:
                channel.writelines(design.lines[first:last + 1])
            position = last + 1
        channel.writelines(design.lines[position:end])
        for net in created:
            channel.writelines(rendered[net])
        channel.writelines(design.lines[end:])
    os.replace(arguments.patched + ".tmp", arguments.patched)

    with open(arguments.changes, "w") as channel:
        json.dump({"start": os.path.abspath(arguments.start), "patched": os.path.abspath(arguments.patched),
                   "edits": len(edits), "nets": changes}, channel, indent=1)

    # -----------------------------------------------------------------------
    # Summary
    # -----------------------------------------------------------------------
    print(f"eco2_edit: {len(edits)} edits, {len(changes)} nets changed, {len(created)} created, "
          f"{time.time() - began:.1f} s")
    print(f"{'Net':40s} {'Class':15s} {'Route':7s} {'Pins':>5s} {'Gained':>6s} {'Lost':>5s} {'Removed':>7s}")
    for net, entry in changes.items():
        print(f"{net:40s} {entry['class']:15s} {entry['route']:7s} {entry['pins']:5d} {len(entry['gained']):6d} "
              f"{len(entry['lost']):5d} {entry['removed']:7d}")


if __name__ == "__main__":
    main()
