# ---------------------------------------------------------------------------
# eco2_map.py  Patch of release 2.2 mapped onto spare cells
# ---------------------------------------------------------------------------
# python3 eco/eco2_map.py OLD_SYNTH NEW_SYNTH LAYOUT_NETLIST LAYOUT_DEF WORK_DIR
#
# ECO2_MAPPER holds the command that maps a piece onto the spare types:
# COMMAND PIECE.v TOP OUT.v "CELLS".

import itertools
import json
import math
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import eco1_compare as compare_tools
import netlist

MASK = compare_tools.MASK
LIBRARY = "sky130_fd_sc_hd__"
SPARE_TYPES = ["buf_2", "nand2_1", "nor2_1", "inv_1", "a21oi_1", "o21ai_1", "a22oi_1", "mux2_1", "xor2_1"]
SPARE_CELLS = [LIBRARY + name for name in SPARE_TYPES]
QUEUE_ENTRY = re.compile(r"^(g_port\[(\d)\]\.u_frontend)\.u_queue\.entry(\d)\[(\d+)\]$")
WORD_BITS = (21, 20, 16)

# Group fields of the framer's window: byte flag, then delimiter marks
FIELD_FLAG = 6
FIELD_K28_5 = 5
FIELD_D6_4 = 4
FIELD_K27_7 = 3
FIELD_K29_7 = 2
FIELD_K23_7 = 1
FIELD_D10_1 = 0


class HeldDesign(compare_tools.Design):
    """A layout netlist read in functional mode: scan held off."""

    HELD = {("port", "scan_en")}

    def leaf(self, net):
        key = super().leaf(net)
        if key in self.HELD:
            return ("constant", "0")
        return key


def fail(message):
    raise SystemExit(f"eco2_map: FAIL, {message}")


# ---------------------------------------------------------------------------
# Library text of each cell's function, as Verilog
# ---------------------------------------------------------------------------
def cell_texts(path=compare_tools.LIBERTY):
    texts = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).replace("!", "~").replace("+", "|")
                if "VPWR" not in text and "VGND" not in text:
                    texts.setdefault(cell, {})[pin] = text
    return texts


def cell_reach(path=compare_tools.LIBERTY, slew=0.2236, limit=0.65):
    """Load in fF at which each cell's output edge reaches the limit (ns),
    from the slowest arc of the library's transition tables, for an input
    edge of about 0.22 ns. Input capacitances in fF come along."""
    reach = {}
    inputs = {}
    text = open(path).read()
    for block in re.split(r'\n\s*cell\s*\(\s*"?', text)[1:]:
        cell = re.match(r'(\w+)', block).group(1)
        for pin_block in re.split(r'\n\s*pin\s*\(\s*"?', block)[1:]:
            pin = re.match(r'(\w+)', pin_block).group(1)
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_block)
            if not direction:
                continue
            if direction.group(1) == "input":
                capacitance = re.search(r'\bcapacitance\s*:\s*([\d.]+)', pin_block)
                if capacitance:
                    inputs[(cell, pin)] = float(capacitance.group(1)) * 1000.0
                continue
            loads = []
            for table in re.finditer(r'(?:rise|fall)_transition\s*\(\s*"?\w*"?\s*\)\s*\{(.*?)\}', pin_block, re.S):
                body = table.group(1)
                first = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
                second = re.search(r'index_2\s*\(\s*"([^"]*)"', body)
                values = re.search(r'values\s*\((.*?)\)\s*;', body, re.S)
                if not (first and second and values):
                    continue
                slews = [float(word) for word in first.group(1).split(",")]
                caps = [float(word) * 1000.0 for word in second.group(1).split(",")]
                rows = [[float(word) for word in row.split(",")] for row in re.findall(r'"([^"]*)"', values.group(1))]
                row = rows[min(range(len(slews)), key=lambda index: abs(slews[index] - slew))]
                found = caps[-1]
                for index in range(1, len(caps)):
                    if row[index] >= limit:
                        low, high = row[index - 1], row[index]
                        found = caps[index - 1] + (caps[index] - caps[index - 1]) * (limit - low) / (high - low)
                        break
                loads.append(found)
            if loads:
                reach[(cell, pin)] = min(loads)
    return reach, inputs


# ---------------------------------------------------------------------------
# Places from the DEF
# ---------------------------------------------------------------------------
def read_places(path):
    places = {}
    units = 1000.0
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return places


# ---------------------------------------------------------------------------
# Reference values of the RTL's terms
# ---------------------------------------------------------------------------
def register_value(name):
    return compare_tools.Design.leaf_value(("register", name, "Q"))


def at_least(words, count):
    total = 0
    for combination in itertools.combinations(words, count):
        term = MASK
        for word in combination:
            term &= word
        total |= term
    return total


def at_least_value(bits, constant):
    greater = 0
    equal = MASK
    for index in reversed(range(len(bits))):
        if (constant >> index) & 1:
            equal &= bits[index]
        else:
            greater |= equal & bits[index]
            equal &= ~bits[index] & MASK
    return (greater | equal) & MASK


def framer_terms(frontend):
    framer = frontend + ".u_framer."

    def group(index, field):
        # Group 0 is the oldest: window3 high half, then low, window2, window1, decoded pair
        source = ["window3", "window3", "window2", "window2", "window1", "window1"]
        offset = 15 if index % 2 == 0 else 0
        if index < 6:
            return register_value(f"{framer}{source[index]}[{offset + field}]")
        return register_value(f"{frontend}.decoded_groups[{offset + field}]")

    count = [register_value(f"{framer}data_count[{index}]") for index in range(11)]
    skip = [register_value(f"{framer}skip[{index}]") for index in range(3)]
    phase = [register_value(f"{framer}phase[{index}]") for index in range(2)]
    terms = {
        "phase_plain": phase[0] & phase[1],
        "phase_fec_data": phase[0] & ~phase[1] & MASK,
        "phase_fec_parity": ~phase[0] & phase[1] & MASK,
        "skip_done": ~(skip[0] | skip[1] | skip[2]) & MASK,
        "sfec_found": at_least([group(0, FIELD_K28_5), group(1, FIELD_D6_4),
                                group(2, FIELD_K28_5), group(3, FIELD_K27_7)], 3),
        "tfec_odd": at_least([group(1, FIELD_K29_7), group(2, FIELD_K23_7), group(3, FIELD_K28_5),
                              group(4, FIELD_D10_1), group(5, FIELD_K29_7), group(6, FIELD_K23_7)], 4),
        "over_one": at_least_value(count, 1673),
        "over_two": at_least_value(count, 1672),
        "start_found": group(0, FIELD_K27_7),
        "end_first": group(0, FIELD_K29_7),
        "end_second": group(1, FIELD_K29_7),
        "byte0_flag": group(0, FIELD_FLAG),
        "byte1_flag": group(1, FIELD_FLAG),
        "carry_flag": register_value(framer + "carry[0]"),
        "carry_valid": register_value(framer + "carry_valid"),
        "abort_owed": register_value(framer + "abort_owed"),
        "window3_valid": register_value(framer + "window3_valid"),
    }
    return terms


# The framer's new terms, in the RTL's words
LANE_LOGIC = """\
    wire held_dropped = (phase_plain & ~over_one) | (phase_fec_parity & carry_valid);
    wire fec_tail = phase_fec_data & window3_valid & skip_done & ~sfec_found & ~over_two;
    wire plain_tail = phase_plain & window3_valid & end_second & ~end_first & ~start_found
                    & ~sfec_found & ~over_one;
    wire abort_first = ~abort_owed & ((held_dropped & carry_flag) | (fec_tail & byte0_flag));
    wire abort_second = ~abort_owed & ((plain_tail & byte0_flag) | (fec_tail & ~tfec_odd & byte1_flag));
    assign word21 = push21 | abort_first;
    assign word20 = push20 | abort_second;
    assign word16 = push16 | abort_second;
"""


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
class Layout:
    def __init__(self, design, places):
        self.design = design
        self.places = places
        self.by_value = {}
        for net in design.endpoints().values():
            design.value(net)
        for net, value in design.values.items():
            if net not in design.drivers or design.drivers[net][0] == "PORT":
                continue
            if design.leaf(net) in (("constant", "0"), ("constant", "1"), ("undriven",)):
                continue
            self.by_value.setdefault(value, []).append(net)
        self.raw = {netlist.plain(net): net for net in design.drivers}

    def driver_cell(self, net):
        instance, _ = self.design.drivers[net]
        return instance.cell

    def place_of_net(self, net):
        instance, _ = self.design.drivers[net]
        return self.place(netlist.plain(instance.name))

    def place(self, name):
        entry = self.places.get(name)
        if entry is None:
            fail(f"{name} has no place in the DEF")
        return entry[1], entry[2]

    def candidates(self, value):
        found = [(net, False) for net in self.by_value.get(value, [])]
        found += [(net, True) for net in self.by_value.get(~value & MASK, [])]
        return found


def drive(cell):
    match = re.search(r"_(\d+)$", cell)
    return int(match.group(1)) if match else 0


def choose_tap(layout, value, anchor, label):
    """The net to tap for a term: strong drivers first, then the nearest."""
    found = layout.candidates(value)
    if not found:
        fail(f"no net of the layout carries {label}")

    def rating(entry):
        net, inverted = entry
        x, y = layout.place_of_net(net)
        distance = abs(x - anchor[0]) + abs(y - anchor[1])
        return (-min(drive(layout.driver_cell(net)), 2), distance, inverted)

    return sorted(found, key=rating)[0]


# ---------------------------------------------------------------------------
# Pieces
# ---------------------------------------------------------------------------
class Piece:
    """A block of new logic: inputs on layout nets, outputs onto load pins."""

    def __init__(self, name):
        self.name = name
        self.inputs = {}
        self.outputs = {}
        self.body = ""
        self.anchor = (0.0, 0.0)
        self.cells = []

    def verilog(self):
        ports = sorted(self.inputs) + sorted(self.outputs)
        lines = [f"module {self.name} ("]
        lines.append(",\n".join(f"    {'input ' if port in self.inputs else 'output'} wire {port}" for port in ports))
        lines.append(");")
        lines.append(self.body)
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def lane_piece(layout, frontend, lane, loads_by_bit):
    piece = Piece(f"eco2_lane{lane}")
    places = [layout.place(netlist.plain(instance.name)) for bit in loads_by_bit for instance, _ in loads_by_bit[bit]]
    piece.anchor = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
    body = []
    for name, value in framer_terms(frontend).items():
        net, inverted = choose_tap(layout, value, piece.anchor, f"{frontend} {name}")
        if inverted:
            piece.inputs[name + "_n"] = net
            body.append(f"    wire {name} = ~{name}_n;")
        else:
            piece.inputs[name] = net
    for bit, pins in loads_by_bit.items():
        nets = sorted({instance.pins[pin] for instance, pin in pins},
                      key=lambda net: -drive(layout.driver_cell(net)))
        piece.inputs[f"push{bit}"] = nets[0]
        piece.outputs[f"word{bit}"] = pins
    piece.body = "\n".join(body) + "\n" + LANE_LOGIC
    return piece


def queue_loads(layout, frontend, bit, depth=3):
    """The load pins of word 0's bit at the queue: the one net that the
    entries' input cones of this bit share and no other bit's cone holds."""
    design = layout.design

    def cone(register_name):
        register = design.registers.get(register_name)
        if register is None:
            fail(f"{register_name} not found")
        values = {}
        self_depth = {}
        frontier = [register.pins["D"]]
        for level in range(depth):
            following = []
            for net in frontier:
                if design.leaf(net) is not None:
                    continue
                gate, _ = design.drivers[net]
                for pin in design.inputs(gate):
                    source = gate.pins[pin]
                    values.setdefault(design.values[source], set()).add(source)
                    self_depth.setdefault(design.values[source], level)
                    following.append(source)
            frontier = following
        return values, self_depth

    walks = [cone(f"{frontend}.u_queue.entry{entry}[{bit}]") for entry in range(4)]
    cones = [values for values, _ in walks]
    shared = set(cones[0])
    for entry_cone in cones[1:]:
        shared &= set(entry_cone)
    for other in range(22):
        if other != bit and design.registers.get(f"{frontend}.u_queue.entry0[{other}]"):
            shared -= set(cone(f"{frontend}.u_queue.entry0[{other}]")[0])
    shared = [value for value in shared if design.leaf(next(iter(cones[0][value]))) is None]
    if not shared:
        fail(f"{frontend} word bit {bit}: no net of its own at the queue entries")

    # The word bit itself stands nearest the entries; its sources lie deeper
    shared.sort(key=lambda value: max(levels[value] for _, levels in walks))
    if len(shared) > 1 and max(levels[shared[0]] for _, levels in walks) == max(levels[shared[1]] for _, levels in walks):
        fail(f"{frontend} word bit {bit}: two nets stand equally near the queue entries")
    nets = set()
    for entry_cone in cones:
        nets |= entry_cone[shared[0]]
    pins = []
    for net in nets:
        for instance, pin in design.loads.get(net, []):
            outputs = [instance.pins[name] for name, direction in design.directions[instance.cell].items()
                       if direction == "output" and instance.pins.get(name)]
            if any(design.values.get(output) == shared[0] for output in outputs):
                continue
            pins.append((instance, pin))
    return pins


def generic_piece(name, roots, new, layout, texts):
    """A piece copied from the new netlist's cones down to nets whose value,
    or its complement, the layout already carries."""
    piece = Piece(name)
    places = [layout.place(netlist.plain(instance.name)) for _, pins in roots for instance, _ in pins]
    piece.anchor = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
    body = []
    names = {}

    def input_port(layout_net, inverted):
        for port, net in piece.inputs.items():
            if net == layout_net:
                return f"~{port}" if inverted else port
        port = f"in{len(piece.inputs)}"
        piece.inputs[port] = layout_net
        return f"~{port}" if inverted else port

    def reference(net, top=False):
        if net in names:
            return names[net]
        key = new.leaf(net)
        if key is not None and key[0] == "constant":
            names[net] = "1'b1" if key[1] == "1" else "1'b0"
            return names[net]
        value = new.value(net)
        if not top and layout.candidates(value):
            tap, inverted = choose_tap(layout, value, piece.anchor, netlist.plain(net))
            names[net] = input_port(tap, inverted)
            return names[net]
        if key is not None:
            fail(f"{netlist.plain(net)} of the new netlist has no net in the layout")
        instance, pin = new.drivers[net]
        text = texts[instance.cell][pin]
        for input_pin in sorted(new.inputs(instance), key=len, reverse=True):
            text = re.sub(rf"\b{input_pin}\b", f"@{input_pin}@", text)
        for input_pin in new.inputs(instance):
            text = text.replace(f"@{input_pin}@", "(" + reference(instance.pins[input_pin]) + ")")
        wire = f"n{len(names)}"
        body.append(f"    wire {wire} = {text};")
        names[net] = wire
        return wire

    for index, (root, pins) in enumerate(roots):
        port = f"out{index}"
        body.append(f"    assign {port} = {reference(root, top=True)};")
        piece.outputs[port] = pins
    piece.body = "\n".join(body) + "\n"
    return piece


# ---------------------------------------------------------------------------
# Mapping and spares
# ---------------------------------------------------------------------------
def map_piece(piece, work_dir):
    source = os.path.join(work_dir, f"{piece.name}.v")
    mapped = os.path.join(work_dir, f"{piece.name}_mapped.v")
    with open(source, "w") as handle:
        handle.write(piece.verilog())
    command = shlex.split(os.environ.get("ECO2_MAPPER", "")) + [source, piece.name, mapped, " ".join(SPARE_CELLS)]
    if len(command) == 4:
        fail("ECO2_MAPPER is not set")
    with open(os.path.join(work_dir, f"{piece.name}_map.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"mapping of {piece.name} failed, see {piece.name}_map.log")
    design = netlist.Netlist(mapped)
    for instance in design.instances:
        if instance.cell not in SPARE_CELLS:
            fail(f"{piece.name} mapped onto {instance.cell}, which no spare has")
        piece.cells.append(instance)


def net_points(layout, net):
    """Places of every pin of a layout net."""
    points = []
    driver = layout.design.drivers.get(net)
    pins = list(layout.design.loads.get(net, []))
    if driver and driver[0] != "PORT":
        pins.append(driver)
    for instance, _ in pins:
        if instance != "PORT":
            points.append(layout.place(netlist.plain(instance.name)))
    return points


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


WIRE_FF_PER_UM = 0.2
OVERLOAD_WEIGHT = 200.0


def hpwl(points):
    if len(points) < 2:
        return 0.0
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def assign_spares(pieces, layout, spare_places, reach_table, input_caps, directions, reach=300.0, passes=8):
    """Spares for each piece's cells, for the least wire: a leg from a tapped
    net runs to that net's nearest pin, and a new net spans its pins. A net
    whose estimated load passes what its driver can carry within the edge
    limit costs far more than its length."""
    taken = set()
    used = {}
    for piece in pieces:
        cells = piece.cells
        nets = {}
        for index, instance in enumerate(cells):
            for pin, local in instance.pins.items():
                if local:
                    nets.setdefault(local, []).append(index)
        fixed = {}
        budget = {}
        driver_of = {}
        for local in nets:
            driver_cells = [(instance.cell, pin) for instance in cells for pin, net in instance.pins.items()
                            if net == local and directions[instance.cell].get(pin) == "output"]
            for index, instance in enumerate(cells):
                if any(net == local and directions[instance.cell].get(pin) == "output" for pin, net in instance.pins.items()):
                    driver_of[local] = index
            if local in piece.inputs:
                net = piece.inputs[local]
                points = net_points(layout, net)
                instance, pin = layout.design.drivers[net]
                present = sum(input_caps.get((load.cell, load_pin), 2.5)
                              for load, load_pin in layout.design.loads.get(net, []) if load != "PORT")
                present += 1.5 * hpwl(points) * WIRE_FF_PER_UM
                limit = reach_table.get((instance.cell, pin), 30.0) if instance != "PORT" else 100.0
                fixed[local] = ("tap", points)
                budget[local] = (limit, present)
            else:
                points = []
                present = 0.0
                if local in piece.outputs:
                    points = [layout.place(netlist.plain(instance.name)) for instance, _ in piece.outputs[local]]
                    present = sum(input_caps.get((instance.cell, pin), 2.5) for instance, pin in piece.outputs[local])
                fixed[local] = ("span", points)
                limit = reach_table.get(driver_cells[0], 20.0) if driver_cells else 100.0
                budget[local] = (limit, present)
        pin_load = {local: sum(input_caps.get((instance.cell, pin), 2.5) for instance in cells
                               for pin, net in instance.pins.items()
                               if net == local and directions[instance.cell].get(pin) == "input")
                    for local in nets}
        candidates = []
        for instance in cells:
            kinds = {instance.cell}
            if netlist.plain(instance.name).startswith("repeater_") and instance.cell == LIBRARY + "buf_2":
                kinds = {LIBRARY + "buf_2", LIBRARY + "mux2_1"}
            options = [name for name, (cell, x, y) in spare_places.items()
                       if cell in kinds and distance((x, y), piece.anchor) <= reach]
            if not options:
                fail(f"no spare {instance.cell} within {reach:.0f} um of {piece.name}")
            candidates.append(options)
        position = [None] * len(cells)

        def net_length(local):
            kind, points = fixed[local]
            placed = [spare_places[position[index]][1:] for index in nets[local] if position[index]]
            if kind == "tap":
                return sum(min(distance(point, existing) for existing in points) for point in placed)
            return hpwl(placed + points)

        def net_limit(local):
            # A repeater may stand on a buffer or a mux, whose reach differ
            limit, _ = budget[local]
            index = driver_of.get(local)
            if index is not None and position[index] and cells[index].cell in (LIBRARY + "buf_2", LIBRARY + "mux2_1"):
                kind = spare_places[position[index]][0]
                limit = reach_table.get((kind, "X"), limit)
            return limit

        def net_cost(local):
            length = net_length(local)
            _, present = budget[local]
            limit = net_limit(local)
            load = present + pin_load[local] + length * WIRE_FF_PER_UM
            return length + OVERLOAD_WEIGHT * max(0.0, load - limit)

        def cell_cost(index):
            return sum(net_cost(local) for local in {local for local, members in nets.items() if index in members})

        # First placement: cells with most fixed neighbours first
        order = sorted(range(len(cells)), key=lambda index: -sum(
            1 for local, members in nets.items() if index in members and fixed[local][1]))
        for index in order:
            best = None
            for name in candidates[index]:
                if name in taken:
                    continue
                position[index] = name
                cost = cell_cost(index)
                if best is None or cost < best[0]:
                    best = (cost, name)
            if best is None:
                fail(f"no free spare {cells[index].cell} within {reach:.0f} um of {piece.name}")
            position[index] = best[1]
            taken.add(best[1])

        # Moves to free spares and swaps between cells of one type
        for _ in range(passes):
            moved = False
            for index in range(len(cells)):
                current = cell_cost(index)
                for name in candidates[index]:
                    if name == position[index]:
                        continue
                    partner = position.index(name) if name in position else None
                    if name in taken and partner is None:
                        continue
                    old_name = position[index]
                    before = current + (cell_cost(partner) if partner is not None else 0.0)
                    position[index] = name
                    if partner is not None:
                        position[partner] = old_name
                    after = cell_cost(index) + (cell_cost(partner) if partner is not None else 0.0)
                    if after < before - 1e-6:
                        if partner is None:
                            taken.discard(old_name)
                            taken.add(name)
                        current = cell_cost(index)
                        moved = True
                    else:
                        position[index] = old_name
                        if partner is not None:
                            position[partner] = name
            if not moved:
                break
        piece.wire = sum(net_length(local) for local in nets)
        piece.loads = {local: (net_limit(local), budget[local][1] + pin_load[local] + net_length(local) * WIRE_FF_PER_UM,
                               net_length(local)) for local in nets}
        for index, instance in enumerate(cells):
            used[(piece.name, netlist.plain(instance.name))] = (position[index],) + spare_places[position[index]][1:]

        # A repeater on a spare mux takes input 0; its select stays tied low
        for index, instance in enumerate(cells):
            kind = spare_places[position[index]][0]
            if kind != instance.cell and kind == LIBRARY + "mux2_1":
                instance.cell = kind
                instance.pins = {"A0": instance.pins["A"], "X": instance.pins["X"]}
            elif kind != instance.cell and kind == LIBRARY + "buf_2":
                instance.cell = kind
                instance.pins = {"A": instance.pins["A0"], "X": instance.pins["X"]}
    return used


def add_repeaters(piece, locals_over, directions):
    """A buf_2 behind each listed net's driver: the driver keeps a stub to
    the buffer, which drives the net's loads. A tapped net gets the buffer
    as its only new load."""
    added = 0
    for local in locals_over:
        if any(netlist.plain(instance.name).startswith("repeater_") and local in (instance.pins.get("A"), instance.pins.get("A0"))
               for instance in piece.cells):
            added += add_inverter_pair(piece, local, directions)
            continue
        driven = f"{local}_repeated"
        for instance in piece.cells:
            for pin, net in instance.pins.items():
                if net == local and directions[instance.cell].get(pin) == "input":
                    instance.pins[pin] = driven
        if local in piece.outputs:
            # The buffer drives the output; the old driver takes a new net
            for instance in piece.cells:
                for pin, net in instance.pins.items():
                    if net == local and directions[instance.cell].get(pin) == "output":
                        instance.pins[pin] = f"{local}_stub"
            piece.cells.append(netlist.Instance(LIBRARY + "buf_2", f"repeater_{local}", {"A": f"{local}_stub", "X": local}))
            for instance in piece.cells:
                for pin, net in instance.pins.items():
                    if net == driven:
                        instance.pins[pin] = local
        else:
            piece.cells.append(netlist.Instance(LIBRARY + "buf_2", f"repeater_{local}", {"A": local, "X": driven}))
        added += 1
    return added


def add_inverter_pair(piece, local, directions):
    """Where a net still overloads its driver behind a buffer, because no
    buffer stands near the driver, two inverters of the clusters nearby
    carry it: the first stands at the driver, the second at the loads."""
    if local in piece.outputs or any(netlist.plain(instance.name).startswith("repeater_pair")
                                     and instance.pins.get("A") == local for instance in piece.cells):
        return 0
    middle = f"{local}_inverted"
    restored = f"{local}_restored"
    for instance in piece.cells:
        for pin, net in instance.pins.items():
            if net == local and directions[instance.cell].get(pin) == "input":
                instance.pins[pin] = restored
    piece.cells.append(netlist.Instance(LIBRARY + "inv_1", f"repeater_pair_first{local}", {"A": local, "Y": middle}))
    piece.cells.append(netlist.Instance(LIBRARY + "inv_1", f"repeater_pair_second{local}", {"A": middle, "Y": restored}))
    return 1


# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
def build_edits(pieces, used, directions):
    edits = []
    new_nets = []
    for piece in pieces:
        def net_of(local):
            if local in piece.inputs:
                return netlist.plain(piece.inputs[local])
            return f"eco2_{piece.name}_{netlist.plain(local).strip('_')}"

        output_nets = {}
        for instance in piece.cells:
            spare = used[(piece.name, netlist.plain(instance.name))][0]
            for pin, local in sorted(instance.pins.items()):
                if not local:
                    continue
                target = net_of(local)
                if local in piece.outputs:
                    target = f"eco2_{piece.name}_{local}"
                    output_nets[local] = target
                if directions[instance.cell].get(pin) == "output" and target not in new_nets:
                    new_nets.append(target)
                edits.append(("connect", spare, pin, target))
        for port, pins in piece.outputs.items():
            if port not in output_nets:
                fail(f"{piece.name} output {port} is driven by no cell")
            for instance, pin in pins:
                edits.append(("connect", netlist.plain(instance.name), pin, output_nets[port]))
    return [("create", net) for net in new_nets] + edits


def apply_edits(path, edits, out_path):
    design = netlist.Netlist(path)
    by_name = {netlist.plain(instance.name): instance for instance in design.instances}
    raw = {}
    for instance in design.instances:
        for net in instance.pins.values():
            if net:
                raw[netlist.plain(net)] = net
    for edit in edits:
        if edit[0] == "create":
            design.add_wire(edit[1])
            raw[edit[1]] = edit[1]
        else:
            _, name, pin, net = edit
            by_name[name].pins[pin] = raw.get(net, net)
    design.write(out_path)


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def gate_areas(path=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                 "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef")):
    areas = {}
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "ANTENNAGATEAREA" and macro and pin:
                areas[(macro, pin)] = float(words[1])
    return areas


def write_legs(pieces, used, layout, path):
    """Leg budget: each new connection's driver, load and reach."""
    areas = gate_areas()
    with open(path, "w") as handle:
        handle.write("piece\tnet\tkind\tdriver\treach_ff\tload_ff\tlength_um\tspares\tgate_area_um2\n")
        for piece in pieces:
            for local, (limit, load, length) in sorted(piece.loads.items()):
                if local in piece.inputs:
                    net = netlist.plain(piece.inputs[local])
                    instance, _ = layout.design.drivers[piece.inputs[local]]
                    driver = instance.cell.replace(LIBRARY, "") if instance != "PORT" else "port"
                    kind = "tap"
                else:
                    net = f"eco2_{piece.name}_{netlist.plain(local).strip('_')}"
                    driver = "spare"
                    for instance in piece.cells:
                        for pin, value in instance.pins.items():
                            if value == local and pin in ("X", "Y"):
                                driver = f"{instance.cell.replace(LIBRARY, '')} {used[(piece.name, netlist.plain(instance.name))][0]}"
                    kind = "output" if local in piece.outputs else "internal"
                receivers = [(used[(piece.name, netlist.plain(instance.name))][0], instance.cell, pin)
                             for instance in piece.cells for pin, value in instance.pins.items()
                             if value == local and pin not in ("X", "Y")]
                area = min([areas.get((cell, pin), 0.0) for _, cell, pin in receivers] or [0.0])
                handle.write(f"{piece.name}\t{net}\t{kind}\t{driver}\t{limit:.1f}\t{load:.1f}\t{length:.0f}\t"
                             f"{','.join(name for name, _, _ in receivers) or '-'}\t{area:.4f}\n")


def main(arguments):
    if len(arguments) != 5:
        print("usage: eco2_map.py OLD_SYNTH NEW_SYNTH LAYOUT_NETLIST LAYOUT_DEF WORK_DIR")
        return 2
    old_path, new_path, layout_path, def_path, work_dir = arguments
    os.makedirs(work_dir, exist_ok=True)
    directions = netlist.pin_directions()
    functions = compare_tools.cell_functions()
    texts = cell_texts()
    old = HeldDesign(old_path, directions, functions)
    new = HeldDesign(new_path, directions, functions)
    layout = Layout(HeldDesign(layout_path, directions, functions), read_places(def_path))

    # Changed ends between the released and the patched synthesis
    prover = compare_tools.Prover(old, new, work_dir, "ends")
    changed, added, dropped, _ = compare_tools.compare(old, new, prover)
    if added or dropped:
        fail(f"{len(added)} ends added and {len(dropped)} dropped: a metal-only patch keeps every register")
    print(f"eco2_map: {len(changed)} changed ends")

    # Word bits of each lane's framer
    pieces = []
    lanes = {}
    generic = []
    for key in changed:
        if key[0] != "register":
            fail(f"changed end {key} is not a register input")
        match = QUEUE_ENTRY.match(key[1])
        if match and key[2] == "D" and int(match.group(4)) in WORD_BITS:
            lanes.setdefault((match.group(1), int(match.group(2))), set()).add((int(match.group(3)), int(match.group(4))))
        else:
            generic.append(key)
    for (frontend, lane), entries in sorted(lanes.items(), key=lambda item: item[0][1]):
        bits = sorted({bit for _, bit in entries}, reverse=True)
        if entries != {(entry, bit) for entry in range(4) for bit in bits}:
            fail(f"{frontend}: changed queue entries {sorted(entries)} are not whole word bits")
        loads = {bit: queue_loads(layout, frontend, bit) for bit in WORD_BITS}
        pieces.append(lane_piece(layout, frontend, lane, loads))

    # Other ends: the new cones down to nets the layout has
    groups = {}
    for key in generic:
        unit = key[1].rsplit(".", 1)[0] if "u_buffer" in key[1] else "register_port"
        groups.setdefault(unit, []).append(key)
    for unit, keys in sorted(groups.items()):
        roots = {}
        for key in keys:
            root = new.registers[key[1]].pins[key[2]]
            register = layout.design.registers[key[1]]
            roots.setdefault(root, []).append((register, key[2]))
        name = "eco2_" + re.sub(r"\W+", "_", unit).strip("_")
        pieces.append(generic_piece(name, list(roots.items()), new, layout, texts))

    # Mapping onto spare types, then onto spare cells
    spare_places = {name: (cell, x, y) for name, (cell, x, y) in layout.places.items()
                    if name.startswith("spare_") and cell in SPARE_CELLS}
    for piece in pieces:
        map_piece(piece, work_dir)
        print(f"eco2_map: {piece.name}: {len(piece.inputs)} taps, {len(piece.outputs)} outputs, {len(piece.cells)} cells")
    # Nets that their drivers can't carry get a buffer, and the spares are
    # chosen again
    reach_table, input_caps = cell_reach()
    for attempt in range(5):
        used = assign_spares(pieces, layout, spare_places, reach_table, input_caps, directions)
        if attempt == 4:
            break
        added = 0
        for piece in pieces:
            over = [local for local, (limit, load, _) in piece.loads.items() if load > limit]
            added += add_repeaters(piece, over, directions)
        print(f"eco2_map: spare choice {attempt + 1}: {added} repeaters added")
        if not added:
            break
    for piece in pieces:
        print(f"eco2_map: {piece.name}: about {piece.wire:.0f} um of new wire")
    edits = build_edits(pieces, used, directions)

    with open(os.path.join(work_dir, "edits.txt"), "w") as handle:
        for edit in edits:
            handle.write(" ".join([edit[0]] + [def_name(word) for word in edit[1:]]) + "\n")
    write_legs(pieces, used, layout, os.path.join(work_dir, "legs.tsv"))
    summary = {
        "pieces": {piece.name: {"taps": {port: netlist.plain(net) for port, net in piece.inputs.items()},
                                "cells": {netlist.plain(instance.name): [instance.cell, used[(piece.name, netlist.plain(instance.name))][0]]
                                          for instance in piece.cells},
                                "anchor": piece.anchor} for piece in pieces},
        "changed_ends": [list(key) for key in changed],
    }
    with open(os.path.join(work_dir, "map.json"), "w") as handle:
        json.dump(summary, handle, indent=1)

    # Proof before routing: the patched layout netlist against the new
    # synthesis. The layout differs from its synthesis where the layout flow
    # added scan; those ends are read off the released pair and must be the
    # only ones left.
    released = compare_tools.Prover(layout.design, old, work_dir, "released")
    baseline, _, baseline_dropped, _ = compare_tools.compare(layout.design, old, released)
    patched_path = os.path.join(work_dir, "patched.v")
    apply_edits(layout_path, edits, patched_path)
    patched = HeldDesign(patched_path, directions, functions)
    prover = compare_tools.Prover(patched, new, work_dir, "patched")
    left, added, dropped, proved = compare_tools.compare(patched, new, prover)
    print(f"eco2_map: released layout against its synthesis: {len(baseline)} ends differ (scan added by the layout)")
    print(f"eco2_map: patched layout against the new synthesis: {proved} ends proved equal, {len(left)} differ, "
          f"{len(added)} only in the synthesis, {len(dropped)} only in the layout")
    unexplained = sorted(set(left) - set(baseline))
    still_changed = sorted(set(left) & set(changed))
    for key in unexplained[:20]:
        print(f"eco2_map: differs, and not in the released pair: {key}")
    for key in still_changed[:20]:
        print(f"eco2_map: changed end not mended: {key}")
    if added or set(dropped) != set(baseline_dropped):
        print("eco2_map: FAIL, the ends of the patched layout are not those of the released one")
        return 1
    if unexplained or still_changed:
        print("eco2_map: FAIL, the patched layout netlist differs from the new synthesis")
        return 1
    print(f"eco2_map: PASS, every changed end mended and no other end moved")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
