# ---------------------------------------------------------------------------
# eco2_route.py  Routing of changed nets around held special wiring
# ---------------------------------------------------------------------------
# python3 eco/eco2_route.py PATCHED.def CHANGES.json FINAL.def WORK_DIR --router COMMAND [--lef SRAM.lef]

import argparse
import collections
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco2_layout import (CELL_LEF, TECH_LEF, UPPER_LAYERS, Def, Geometry, Lef, LayoutError, Statement,
                         overlaps, wire_length)

ROUTING_LAYERS = ["met1", "met2", "met3"]
FILL_NET = "eco2_fill"
BRANCH_NET = "eco2_branch_{}"
TAP_PIN = "eco2_tap_{}"
GRID = 5


def fail(message):
    print(f"eco2_route: {message}", file=sys.stderr)
    sys.exit(1)


def even_rect(rect):
    """The scratch reader takes a rectangle with at least one even side, so an
    odd one grows by one manufacturing grid step, which only widens an
    obstruction and keeps it on the grid."""
    x1, y1, x2, y2 = rect
    if (x2 - x1) % 2 and (y2 - y1) % 2:
        y2 += GRID
    return (x1, y1, x2, y2)


def read_violations(path, changed):
    """Violations of the router's report split into those that touch a changed
    net and those among held shapes alone."""
    with open(path) as channel:
        text = channel.read()
    touched = collections.Counter()
    held = collections.Counter()
    for block in text.split("violation type:")[1:]:
        kind = block.splitlines()[0].strip()
        sources = re.search(r"srcs:(.*)", block)
        layer = re.search(r"on Layer (\S+)", block)
        names = {source.split(":", 1)[1] for source in (sources.group(1).split() if sources else [])
                 if ":" in source}
        key = f"{kind} on {layer.group(1) if layer else '?'}"
        if names & changed:
            touched[key] += 1
        else:
            held[key] += 1
    return touched, held


# ---------------------------------------------------------------------------
# Taps for nets that gain pins
# ---------------------------------------------------------------------------
def choose_tap(geometry, lef, net, target):
    """A straight piece of the net's own wire on the routing layers, clear of
    its other shapes and nearest the new pin, that the branch can end on."""
    shapes = [geometry.statement_shapes(statement, net.rule) for statement in net.statements]
    target_shapes = geometry.terminal_shapes(*target)
    target_x = sum((rect[0] + rect[2]) / 2 for _, rect in target_shapes) / len(target_shapes)
    target_y = sum((rect[1] + rect[3]) / 2 for _, rect in target_shapes) / len(target_shapes)
    best = None
    for number, statement_shapes in enumerate(shapes):
        for layer, rect, kind in statement_shapes:
            if kind != "wire" or layer not in ROUTING_LAYERS:
                continue
            layer_rule = lef.layers[layer]
            width = min(rect[2] - rect[0], rect[3] - rect[1])
            horizontal = rect[2] - rect[0] > rect[3] - rect[1]
            along = (0, 2) if horizontal else (1, 3)
            length = 3 * layer_rule.pitch
            gap = layer_rule.spacing + layer_rule.width // 2
            low, high = rect[along[0]] + width, rect[along[1]] - width
            blocked = []
            for other, other_shapes in enumerate(shapes):
                if other == number:
                    continue
                for other_layer, other_rect, _ in other_shapes:
                    if other_layer == layer and overlaps(rect, other_rect):
                        blocked.append((other_rect[along[0]] - gap, other_rect[along[1]] + gap))
            blocked.sort()
            free_start = low
            spans = []
            for start, end in blocked + [(high, high)]:
                if start > free_start:
                    spans.append((free_start, min(start, high)))
                free_start = max(free_start, end)
            centre_line = (rect[1] + rect[3]) // 2 if horizontal else (rect[0] + rect[2]) // 2
            wanted = target_x if horizontal else target_y
            for start, end in spans:
                if end - start < length + 2 * gap:
                    continue
                first = start + gap + length // 2
                last = end - gap - length // 2
                centre = int(min(max(wanted, first), last))
                centre -= centre % 10
                if centre < first:
                    centre += 10
                x, y = (centre, centre_line) if horizontal else (centre_line, centre)
                distance = abs(x - target_x) + abs(y - target_y)
                if best is None or distance < best["distance"]:
                    half_length, half_width = length // 2, width // 2
                    pin = ((-half_length, -half_width, half_length, half_width) if horizontal
                           else (-half_width, -half_length, half_width, half_length))
                    cut = ((x - half_length - gap, rect[1], x + half_length + gap, rect[3]) if horizontal
                           else (rect[0], y - half_length - gap, rect[2], y + half_length + gap))
                    best = {"statement": number, "layer": layer, "x": x, "y": y, "pin": pin, "cut": cut,
                            "distance": distance}
    return best


def cut_rect(rect, cut):
    """The parts of rect outside cut, which spans rect across its width."""
    pieces = []
    horizontal = cut[1] <= rect[1] and cut[3] >= rect[3]
    if horizontal:
        if cut[0] > rect[0]:
            pieces.append((rect[0], rect[1], cut[0], rect[3]))
        if cut[2] < rect[2]:
            pieces.append((cut[2], rect[1], rect[2], rect[3]))
    else:
        if cut[1] > rect[1]:
            pieces.append((rect[0], rect[1], rect[2], cut[1]))
        if cut[3] < rect[3]:
            pieces.append((rect[0], cut[3], rect[2], rect[3]))
    return pieces


# ---------------------------------------------------------------------------
# Scratch design
# ---------------------------------------------------------------------------
def special_net(geometry, design, net, taps):
    """A held net as special wiring: its wires and patches as rectangles and
    its vias by name. Wires of a non-default rule grow by the rule's extra
    spacing, so that new wires keep the rule's distance from them."""
    rule = design.rules.get(net.rule, {}) if net.rule else {}
    rects = []
    vias = []
    for number, statement in enumerate(net.statements):
        shapes, statement_vias = geometry.statement_parts(statement, net.rule)
        for layer, rect, kind in shapes:
            if kind == "via":
                continue
            extra = 0
            if kind == "wire" and layer in rule and not statement.taper:
                extra = max(0, rule[layer][1] - geometry.lef.layers[layer].spacing)
            rect = (rect[0] - extra, rect[1] - extra, rect[2] + extra, rect[3] + extra)
            pieces = [rect]
            for tap in taps:
                if tap["statement"] == number and tap["layer"] == layer and kind == "wire":
                    pieces = [piece for whole in pieces for piece in cut_rect(whole, tap["cut"])]
            rects.extend((layer, piece) for piece in pieces)
        vias.extend(statement_vias)
    lines = []
    header = f"    - {net.name}"
    branch_pins = {tuple(tap["terminal"]) for tap in taps}
    for inst, pin in net.connections:
        if (inst, pin) not in branch_pins:
            header += f" ( {inst} {pin} )"
    lines.append(header + f" + USE {net.use}\n")
    for count, (via, x, y, layer) in enumerate(vias):
        keyword = "+ ROUTED" if count == 0 else "NEW"
        lines.append(f"      {keyword} {layer} 0 ( {x} {y} ) {via}\n")
    for layer, rect in rects:
        x1, y1, x2, y2 = even_rect(rect)
        lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )\n")
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines


def fill_net(design):
    if "FILLS" not in design.sections:
        return []
    start, end = design.section("FILLS")
    lines = [f"    - {FILL_NET} + USE SIGNAL\n"]
    pattern = re.compile(r"-\s+LAYER\s+(\S+)(?:\s+\+\s*MASK\s+\d+)?(?:\s+\+\s*OPC)?\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                         r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in design.lines[start + 1:end]:
        match = pattern.search(line)
        if match and match.group(1) in ROUTING_LAYERS:
            x1, y1, x2, y2 = even_rect(tuple(int(value) for value in match.groups()[1:]))
            lines.append(f"      + RECT {match.group(1)} ( {x1} {y1} ) ( {x2} {y2} )\n")
        elif "POLYGON" in line or ("LAYER" in line and not match):
            fail(f"fill statement not understood: {line.strip()}")
    if len(lines) == 1:
        return []
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines


def write_scratch(design, geometry, lef, changes, path):
    full = [name for name, entry in changes.items() if entry["route"] == "full"]
    branches = []
    taps_by_net = collections.defaultdict(list)
    for name, entry in changes.items():
        if entry["route"] != "branch":
            continue
        net = design.net(name)
        for terminal in entry["gained"]:
            terminal = tuple(terminal)
            tap = choose_tap(geometry, lef, net, terminal)
            if tap is None:
                fail(f"net {name} has no straight wire on {'-'.join(ROUTING_LAYERS)} for a branch to "
                     f"{terminal[0]} {terminal[1]}")
            tap["net"] = name
            tap["terminal"] = list(terminal)
            tap["index"] = len(branches)
            branches.append(tap)
            taps_by_net[name].append(tap)
    held = [name for name in design.nets if name not in full]

    with open(path + ".tmp", "w") as channel:
        channel.writelines(design.lines[:design.section("PINS")[0]] if "PINS" in design.sections else [])
        # Ports and tap pins
        start, end = design.section("PINS")
        count = int(design.lines[start].split()[1]) + len(branches)
        channel.write(f"PINS {count} ;\n")
        channel.writelines(design.lines[start + 1:end])
        for tap in branches:
            x1, y1, x2, y2 = tap["pin"]
            channel.write(f"    - {TAP_PIN.format(tap['index'])} + NET {BRANCH_NET.format(tap['index'])} "
                          f"+ DIRECTION INPUT + USE SIGNAL\n"
                          f"      + PORT\n        + LAYER {tap['layer']} ( {x1} {y1} ) ( {x2} {y2} )\n"
                          f"        + FIXED ( {tap['x']} {tap['y']} ) N ;\n")
        channel.write("END PINS\n")
        for name in ("BLOCKAGES", "REGIONS", "GROUPS"):
            if name in design.sections:
                first, last = design.section(name)
                channel.writelines(design.lines[first:last + 1])

        # Held wiring
        start, end = design.section("SPECIALNETS")
        fill = fill_net(design)
        count = int(design.lines[start].split()[1]) + len(held) + (1 if fill else 0)
        channel.write(f"SPECIALNETS {count} ;\n")
        channel.writelines(design.lines[start + 1:end])
        for name in held:
            net = design.net(name)
            if not net.statements and not net.connections:
                continue
            if not net.statements:
                channel.write(f"    - {name}" + "".join(f" ( {i} {p} )" for i, p in net.connections)
                              + f" + USE {net.use} ;\n")
                continue
            channel.writelines(special_net(geometry, design, net, taps_by_net.get(name, [])))
        channel.writelines(fill)
        channel.write("END SPECIALNETS\n")

        # Nets to route
        channel.write(f"NETS {len(full) + len(branches)} ;\n")
        for name in full:
            net = design.net(name)
            channel.write(f"    - {name}" + "".join(f" ( {i} {p} )" for i, p in net.connections) + " + USE SIGNAL ;\n")
        for tap in branches:
            inst, pin = tap["terminal"]
            channel.write(f"    - {BRANCH_NET.format(tap['index'])} ( {inst} {pin} ) ( PIN {TAP_PIN.format(tap['index'])} )"
                          " + USE SIGNAL ;\n")
        channel.write("END NETS\nEND DESIGN\n")
    os.replace(path + ".tmp", path)
    return full, branches, len(held)


# ---------------------------------------------------------------------------
# Splice
# ---------------------------------------------------------------------------
def taper(statement):
    tokens = statement.tokens
    if len(tokens) > 1 and tokens[1] in ("TAPER", "TAPERRULE"):
        return statement
    return Statement(" ".join([tokens[0], "TAPER"] + tokens[1:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("changes")
    parser.add_argument("final")
    parser.add_argument("work")
    parser.add_argument("--router", required=True, help="command that runs eco2_route.tcl")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    timings = {}
    began = time.time()

    with open(arguments.changes) as channel:
        changes = json.load(channel)["nets"]
    try:
        design = Def(arguments.patched)
        lef = Lef([TECH_LEF, CELL_LEF] + arguments.lef, design.units)
        geometry = Geometry(lef, design)
        scratch = os.path.join(arguments.work, "scratch.def")
        full, branches, held = write_scratch(design, geometry, lef, changes, scratch)
    except LayoutError as error:
        fail(str(error))
    timings["scratch"] = time.time() - began
    print(f"eco2_route: scratch design with {held} held nets as special wiring, {len(full)} nets to route "
          f"and {len(branches)} branches ({timings['scratch']:.1f} s)")
    for tap in branches:
        print(f"eco2_route: branch {tap['index']} of {tap['net']} from {' '.join(tap['terminal'])} to "
              f"{tap['layer']} at ( {tap['x']} {tap['y']} ), {tap['distance'] / design.units:.2f} um away")

    # -----------------------------------------------------------------------
    # Router session
    # -----------------------------------------------------------------------
    routed = os.path.join(arguments.work, "routed.def")
    drc_report = os.path.join(arguments.work, "route_drc.rpt")
    for stale in (routed, drc_report):
        if os.path.exists(stale):
            os.remove(stale)
    environment = dict(os.environ, ECO2_SCRATCH_DEF=scratch, ECO2_ROUTED_DEF=routed, ECO2_DRC_REPORT=drc_report,
                       ECO2_LEFS=" ".join([TECH_LEF, CELL_LEF] + arguments.lef),
                       ECO2_LAYERS=f"{ROUTING_LAYERS[0]}-{ROUTING_LAYERS[-1]}")
    log_path = os.path.join(arguments.work, "route.log")
    started = time.time()
    with open(log_path, "w") as log:
        status = subprocess.call(shlex.split(arguments.router), stdout=log, stderr=subprocess.STDOUT, env=environment)
    timings["router"] = time.time() - started
    with open(log_path) as log:
        log_text = log.read()
    for line in log_text.splitlines():
        if line.startswith("eco2_route:"):
            print(line)
    if status != 0 or not os.path.exists(routed):
        print("\n".join(log_text.splitlines()[-20:]))
        fail(f"the router session failed (exit {status}), see {log_path}")
    if not os.path.exists(drc_report):
        fail(f"the router wrote no violation report ({drc_report})")
    changed = set(full) | {BRANCH_NET.format(tap["index"]) for tap in branches} \
        | {TAP_PIN.format(tap["index"]) for tap in branches}
    touched, held_faults = read_violations(drc_report, changed)
    violations = sum(touched.values())
    for key, count in sorted(touched.items()):
        print(f"eco2_route: {count} {key} on changed nets")
    for key, count in sorted(held_faults.items()):
        print(f"eco2_route: {count} {key} among held shapes alone, which the scratch design splits (not counted)")

    # -----------------------------------------------------------------------
    # New wiring into the patched DEF
    # -----------------------------------------------------------------------
    started = time.time()
    result = Def(routed)
    new_statements = {}
    for name in full:
        if name not in result.nets:
            fail(f"net {name} is missing from the routed design")
        new_statements[name] = result.net(name).statements
        if not new_statements[name]:
            fail(f"net {name} was not routed")
    appended = collections.defaultdict(list)
    for tap in branches:
        name = BRANCH_NET.format(tap["index"])
        statements = result.net(name).statements
        if not statements:
            fail(f"branch {name} of {tap['net']} was not routed")
        appended[tap["net"]].extend(statements)

    problems = []
    lengths = {}
    rendered = {}
    for name in list(new_statements) + list(appended):
        net = design.net(name)
        statements = new_statements.get(name) or appended[name]
        if name in appended and net.rule:
            statements = [taper(statement) for statement in statements]
        per_layer = collections.Counter()
        for statement in statements:
            shapes = geometry.statement_shapes(statement, None if name in appended else net.rule)
            upper = {layer for layer, _, _ in shapes} & UPPER_LAYERS
            if upper:
                problems.append(f"net {name} got wiring on {sorted(upper)}")
            per_layer.update(wire_length(shapes))
        lengths[name] = per_layer
        if name in appended:
            rendered[name] = net.render(None, net.statements + statements)
        else:
            rendered[name] = net.render(None, statements)

    start, end = design.section("NETS")
    with open(arguments.final + ".tmp", "w") as channel:
        channel.writelines(design.lines[:start + 1])
        position = start + 1
        for name, (first, last) in design.nets.items():
            channel.writelines(design.lines[position:first])
            channel.writelines(rendered[name] if name in rendered else design.lines[first:last + 1])
            position = last + 1
        channel.writelines(design.lines[position:])
    os.replace(arguments.final + ".tmp", arguments.final)
    timings["splice"] = time.time() - started

    # -----------------------------------------------------------------------
    # Report
    # -----------------------------------------------------------------------
    layers = ROUTING_LAYERS
    summary = {"violations": violations, "held_faults": dict(held_faults), "routed_nets": len(full), "branches": len(branches),
               "held_nets": held, "seconds": {key: round(value, 1) for key, value in timings.items()},
               "wire_um": {name: {layer: lengths[name][layer] / design.units for layer in layers} for name in lengths},
               "taps": [{key: tap[key] for key in ("index", "net", "terminal", "layer", "x", "y")} for tap in branches]}
    with open(os.path.join(arguments.work, "route_summary.json"), "w") as channel:
        json.dump(summary, channel, indent=1)
    print(f"{'Net':44s} {'Wiring':8s}" + "".join(f" {layer:>9s}" for layer in layers))
    total = collections.Counter()
    for name in lengths:
        kind = "branch" if name in appended else "full"
        total.update(lengths[name])
        print(f"{name:44s} {kind:8s}" + "".join(f" {lengths[name][layer] / design.units:9.2f}" for layer in layers))
    print(f"{'Total, um':44s} {'':8s}" + "".join(f" {total[layer] / design.units:9.2f}" for layer in layers))
    print(f"eco2_route: {violations} router violations, {len(full)} nets routed in full, {len(branches)} branches; "
          f"scratch {timings['scratch']:.1f} s, router {timings['router']:.1f} s, splice {timings['splice']:.1f} s")
    if problems:
        fail("; ".join(problems))
    if violations:
        fail(f"{violations} violations left by the router, see {drc_report}")


if __name__ == "__main__":
    main()
