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
from eco2_layout import (CELL_LEF, ROUTING_LAYERS, TECH_LEF, UPPER_LAYERS, Def, Geometry, Lef, LayoutError,
                         ShapeIndex, Statement, choose_tap, distance, segment_rect, wire_length)

FILL_NET = "eco2_fill"
BRANCH_NET = "eco2_branch_{}"
TAP_PIN = "eco2_tap_{}"
FREE_ROUNDS = 1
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


def read_violations(path, changed, units):
    """Violations of the router's report split into those that touch a changed
    net and those among held shapes alone, with the places of the first."""
    with open(path) as channel:
        text = channel.read()
    touched = collections.Counter()
    held = collections.Counter()
    places = []
    for block in text.split("violation type:")[1:]:
        kind = block.splitlines()[0].strip()
        sources = re.search(r"srcs:(.*)", block)
        layer = re.search(r"on Layer (\S+)", block)
        box = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)", block)
        names = {source.split(":", 1)[1] for source in (sources.group(1).split() if sources else [])
                 if ":" in source}
        key = f"{kind} on {layer.group(1) if layer else '?'}"
        if names & changed:
            touched[key] += 1
            if box:
                places.append((names & changed, tuple(int(round(float(value) * units)) for value in box.groups())))
        else:
            held[key] += 1
    return touched, held, places


# ---------------------------------------------------------------------------
# Taps for nets that gain pins
# ---------------------------------------------------------------------------
def cut_rect(rect, cut, horizontal):
    """The parts of rect outside cut, which spans the wire across its width.
    A piece that the cut misses stays whole, since one wire can carry two taps."""
    low, high = (0, 2) if horizontal else (1, 3)
    if cut[high] <= rect[low] or cut[low] >= rect[high]:
        return [rect]
    pieces = []
    if cut[low] > rect[low]:
        piece = list(rect)
        piece[high] = cut[low]
        pieces.append(tuple(piece))
    if cut[high] < rect[high]:
        piece = list(rect)
        piece[low] = cut[high]
        pieces.append(tuple(piece))
    return pieces


# ---------------------------------------------------------------------------
# Reach of the taps
# ---------------------------------------------------------------------------
PATCH = re.compile(r"RECT\s*\([^)]*\)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)")
SPECIAL_STATEMENT = re.compile(r"(?:\+\s*ROUTED|\bNEW)\s+(\S+)\s+(\d+)\s+(.*?)(?=\+\s*ROUTED|\bNEW\b|;|$)")


class Reach:
    """Held shapes around the nets that take branches, so that a tap is only
    placed where a via from the next layer can land on it."""

    def __init__(self, design, geometry, boxes, margin=3000):
        self.design = design
        self.geometry = geometry
        self.lef = geometry.lef
        regions = ShapeIndex(step=20000)
        for box in boxes:
            regions.add("region", (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin), box)
        self.regions = regions
        self.index = ShapeIndex()
        self.cuts = {name for name in self.lef.layers if self.lef.layers[name].kind == "CUT"}
        keep = set(ROUTING_LAYERS) | self.cuts

        for name in design.nets:
            lines = design.lines[slice(*self.span(name))]
            box = self.box(lines)
            if box is None or not regions.touching("region", box):
                continue
            net = design.net(name)
            for statement in net.statements:
                for layer, rect, _ in geometry.statement_shapes(statement, net.rule):
                    if layer in keep and regions.touching("region", rect):
                        self.index.add(layer, rect, name)

        start, end = design.section("SPECIALNETS")
        text = " ".join(line.strip() for line in design.lines[start + 1:end])
        for entry in text.split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            for layer, width, rest in SPECIAL_STATEMENT.findall(entry):
                self.add_special(words[1], layer, int(width), rest, keep)

        if "FILLS" in design.sections:
            start, end = design.section("FILLS")
            for line in design.lines[start + 1:end]:
                match = re.search(r"LAYER\s+(\S+).*?RECT" + r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)" * 2, line)
                if match and match.group(1) in keep:
                    rect = tuple(int(value) for value in match.groups()[1:])
                    if regions.touching("region", rect):
                        self.index.add(match.group(1), rect, FILL_NET)

        self.tracks = collections.defaultdict(list)
        for line in design.lines[:design.section("COMPONENTS")[0]]:
            words = line.split()
            if words[:1] == ["TRACKS"]:
                self.tracks[(words[-2], words[1])].append((int(words[2]), int(words[4]), int(words[6])))

    def span(self, name):
        first, last = self.design.nets[name]
        return first, last + 1

    @staticmethod
    def box(lines):
        points = [(int(x), int(y)) for line in lines for x, y in POINT.findall(PATCH.sub("", line))]
        if not points:
            return None
        xs, ys = [x for x, _ in points], [y for _, y in points]
        return (min(xs), min(ys), max(xs), max(ys))

    def add_special(self, name, layer, width, rest, keep):
        tokens = rest.replace("(", " ( ").replace(")", " ) ").split()
        current = None
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "+":
                position += 3 if tokens[position + 1] in ("SHAPE", "MASK", "STYLE") else 2
                continue
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                point = (current[0] if values[0] == "*" else int(values[0]),
                         current[1] if values[1] == "*" else int(values[1]), None)
                if current is not None and layer in keep:
                    rect = segment_rect(current, point, width)
                    if self.regions.touching("region", rect):
                        self.index.add(layer, rect, name)
                current = point
                position = close + 1
                continue
            if token in self.geometry.vias and current is not None:
                for via_layer, (x1, y1, x2, y2) in self.geometry.vias[token]:
                    rect = (x1 + current[0], y1 + current[1], x2 + current[0], y2 + current[1])
                    if via_layer in keep and self.regions.touching("region", rect):
                        self.index.add(via_layer, rect, name)
            position += 1

    def places(self, layer, axis, low, high):
        for start, count, step in self.tracks.get((layer, axis), ()):
            first = max(0, -(-(low - start) // step))
            last = min(count - 1, (high - start) // step)
            yield from (start + number * step for number in range(first, last + 1))

    def clear(self, layer, rect, skip=None):
        room = self.lef.layers[layer].spacing
        return not any(owner != skip for _, owner in self.index.within(layer, rect, room))

    def reachable(self, tap, net):
        """True where a via to the next routing layer fits on the tap pin."""
        layer = tap["layer"]
        order = ROUTING_LAYERS.index(layer)
        others = [ROUTING_LAYERS[place] for place in (order - 1, order + 1) if 0 <= place < len(ROUTING_LAYERS)]
        pin = (tap["x"] + tap["pin"][0], tap["y"] + tap["pin"][1], tap["x"] + tap["pin"][2], tap["y"] + tap["pin"][3])
        along = (0, 2) if tap["horizontal"] else (1, 3)
        slack = self.lef.layers[layer].width // 2
        for other in others:
            for name, shapes in self.geometry.vias.items():
                shapes = dict(shapes)
                if set(shapes) - self.cuts != {layer, other} or not name.endswith(("_PR", "_PR_R", "_PR_M", "_PR_MR")):
                    continue
                axis = "X" if tap["horizontal"] else "Y"
                for place in self.places(other, axis, pin[along[0]], pin[along[1]]):
                    x, y = (place, tap["y"]) if tap["horizontal"] else (tap["x"], place)
                    moved = {key: (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y) for key, rect in shapes.items()}
                    pad = moved[layer]
                    if pad[along[0]] < pin[along[0]] - slack or pad[along[1]] > pin[along[1]] + slack:
                        continue
                    if not self.clear(layer, pad, skip=net) or not self.clear(other, moved[other]):
                        continue
                    if all(self.clear(cut, moved[cut]) for cut in shapes if cut in self.cuts):
                        return True
        return False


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
                    horizontal = tap["pin"][2] - tap["pin"][0] > tap["pin"][3] - tap["pin"][1]
                    pieces = [piece for whole in pieces for piece in cut_rect(whole, tap["cut"], horizontal)]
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


def net_box(design, name):
    first, last = design.nets[name]
    return Reach.box(design.lines[first:last + 1])


def walled_in(design, geometry, changes, branches, places, margin=100, reach=1500):
    """Held nets whose met1 or met2 lies over a pin next to a violation that
    the router left on a changed net. Only a net with nothing on met4 or met5,
    no non-default rule and signal use can be freed, so that it is routed anew."""
    taps = {BRANCH_NET.format(tap["index"]): tap for tap in branches}
    taps.update({TAP_PIN.format(tap["index"]): tap for tap in branches})
    pins = []
    for names, box in places:
        for name in names:
            if name in taps:
                terminals = [tuple(taps[name]["terminal"])]
            elif name in design.nets:
                terminals = design.net(name).connections
            else:
                continue
            for terminal in terminals:
                if terminal[0] == "PIN":
                    continue
                for layer, rect in geometry.terminal_shapes(*terminal):
                    if layer == "li1" and distance(rect, box) < reach:
                        pins.append((terminal, (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)))
    if not pins:
        return {}
    around = Reach(design, geometry, [area for _, area in pins], margin=0)
    walls = {}
    for terminal, area in pins:
        for layer in ("met1", "met2"):
            for _, owner in around.index.within(layer, area, 1):
                if owner in changes or owner in walls or owner not in design.nets:
                    continue
                net = design.net(owner)
                if net.rule or net.use != "SIGNAL":
                    continue
                if any(geometry.statement_layers(statement, net.rule) & UPPER_LAYERS for statement in net.statements):
                    continue
                walls[owner] = f"its {layer} walls in {terminal[0]} {terminal[1]}"
    return walls


def write_scratch(design, geometry, lef, changes, path, reach):
    """Scratch DEF with every held net as special wiring, and the list of
    nets to route and branches. A net that gains a pin is routed anew where
    no tap can be reached and it has nothing on met4 or met5."""
    branch_nets = [name for name, entry in changes.items() if entry["route"] == "branch"]
    taps_by_net = {}
    for name in branch_nets:
        entry = changes[name]
        net = design.net(name)
        taps = []
        for terminal in entry["gained"]:
            terminal = tuple(terminal)
            tap = choose_tap(geometry, net.statements, net.rule, terminal, taps,
                             lambda tap: reach.reachable(tap, name))
            if tap is None:
                reason = (f"no tap on {'-'.join(ROUTING_LAYERS)} that a via can reach for a branch to "
                          f"{terminal[0]} {terminal[1]}")
                if entry.get("upper"):
                    fail(f"net {name} has {entry['upper']} statements on met4 to met5 and {reason}")
                # Nothing on met4 or met5, so the whole net is routed anew.
                entry.update({"class": "reroute", "route": "full", "reason": reason,
                              "removed": entry["removed"] + len(net.statements)})
                print(f"eco2_route: net {name} is routed anew: {reason}")
                taps = None
                break
            tap["net"] = name
            tap["terminal"] = list(terminal)
            taps.append(tap)
        if taps is not None:
            taps_by_net[name] = taps
    branches = [tap for taps in taps_by_net.values() for tap in taps]
    for index, tap in enumerate(branches):
        tap["index"] = index
    full = [name for name, entry in changes.items() if entry["route"] == "full"]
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
        record = json.load(channel)
    changes = record["nets"]
    try:
        design = Def(arguments.patched)
        lef = Lef([TECH_LEF, CELL_LEF] + arguments.lef, design.units)
        geometry = Geometry(lef, design)
        branch_nets = [name for name, entry in changes.items() if entry["route"] == "branch"]
        reach = Reach(design, geometry, [box for box in (net_box(design, name) for name in branch_nets) if box])
    except LayoutError as error:
        fail(str(error))
    timings["reach"] = time.time() - began
    scratch = os.path.join(arguments.work, "scratch.def")
    routed = os.path.join(arguments.work, "routed.def")
    drc_report = os.path.join(arguments.work, "route_drc.rpt")
    log_path = os.path.join(arguments.work, "route.log")
    environment = dict(os.environ, ECO2_SCRATCH_DEF=scratch, ECO2_ROUTED_DEF=routed, ECO2_DRC_REPORT=drc_report,
                       ECO2_LEFS=" ".join([TECH_LEF, CELL_LEF] + arguments.lef),
                       ECO2_LAYERS=f"{ROUTING_LAYERS[0]}-{ROUTING_LAYERS[-1]}")
    timings["scratch"] = timings["router"] = 0.0
    freed = {}

    # A violation that the router leaves beside a pin of a changed net, under
    # a held net's wire, is tried again once with that net freed and routed
    # anew (the router's own cure for walled-in pins).
    for attempt in range(1 + FREE_ROUNDS):
        started = time.time()
        try:
            full, branches, held = write_scratch(design, geometry, lef, changes, scratch, reach)
        except LayoutError as error:
            fail(str(error))
        timings["scratch"] += time.time() - started
        print(f"eco2_route: scratch design with {held} held nets as special wiring, {len(full)} nets to route "
              f"and {len(branches)} branches ({time.time() - started:.1f} s)")
        if attempt == 0:
            for tap in branches:
                print(f"eco2_route: branch {tap['index']} of {tap['net']} from {' '.join(tap['terminal'])} to "
                      f"{tap['layer']} at ( {tap['x']} {tap['y']} ), {tap['distance'] / design.units:.2f} um away")

        for stale in (routed, drc_report):
            if os.path.exists(stale):
                os.remove(stale)
        started = time.time()
        with open(log_path, "w") as log:
            status = subprocess.call(shlex.split(arguments.router), stdout=log, stderr=subprocess.STDOUT,
                                     env=environment)
        timings["router"] += time.time() - started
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
        touched, held_faults, places = read_violations(drc_report, changed, design.units)
        violations = sum(touched.values())
        for key, count in sorted(touched.items()):
            print(f"eco2_route: {count} {key} on changed nets")
        if not violations or attempt == FREE_ROUNDS:
            break
        walls = walled_in(design, geometry, changes, branches, places)
        if not walls:
            break
        for name, reason in sorted(walls.items()):
            net = design.net(name)
            changes[name] = {"gained": [], "lost": [], "class": "freed", "route": "full", "reason": reason,
                             "removed": len(net.statements), "upper": 0, "pins": len(net.connections),
                             "statements": 0}
            freed[name] = reason
            print(f"eco2_route: net {name} is freed and routed anew: {reason}")
    for key, count in sorted(held_faults.items()):
        print(f"eco2_route: {count} {key} among held shapes alone, which the scratch design splits (not counted)")

    # Nets that the route took anew keep their class for the checks.
    with open(arguments.changes + ".tmp", "w") as channel:
        json.dump(record, channel, indent=1)
    os.replace(arguments.changes + ".tmp", arguments.changes)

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
               "held_nets": held, "rounds": attempt + 1, "freed": freed,
               "seconds": {key: round(value, 1) for key, value in timings.items()},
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
    print(f"eco2_route: {violations} router violations, {len(full)} nets routed in full ({len(freed)} freed), "
          f"{len(branches)} branches in {attempt + 1} rounds; taps {timings['reach']:.1f} s, "
          f"scratch {timings['scratch']:.1f} s, router {timings['router']:.1f} s, splice {timings['splice']:.1f} s")
    if problems:
        fail("; ".join(problems))
    if violations:
        for names, box in places:
            print(f"eco2_route: left at ( {box[0] / design.units:.3f} {box[1] / design.units:.3f} ) "
                  f"( {box[2] / design.units:.3f} {box[3] / design.units:.3f} ) on {', '.join(sorted(names))}")
        fail(f"{violations} violations left by the router, see {drc_report}")


if __name__ == "__main__":
    main()
