# ---------------------------------------------------------------------------
# eco2_layout.py  LEF and DEF reading for metal-only ECOs
# ---------------------------------------------------------------------------

import collections
import os
import re

PLATFORM_LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/sky130hd/lef")
TECH_LEF = os.path.join(PLATFORM_LEF_DIR, "sky130_fd_sc_hd.tlef")
CELL_LEF = os.path.join(PLATFORM_LEF_DIR, "sky130_fd_sc_hd_merged.lef")

# Layers that a metal-only ECO of this design leaves exactly as they are
UPPER_LAYERS = {"met4", "via4", "met5"}

ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

# Layers that the ECO routes on
ROUTING_LAYERS = ["met1", "met2", "met3"]


class LayoutError(Exception):
    pass


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def distance(a, b):
    """Edge or corner distance of two rectangles, 0 where they touch."""
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return (dx * dx + dy * dy) ** 0.5


def polygon_rects(points):
    """Rectilinear polygon as rectangles, one per band between vertex rows."""
    rows = sorted({y for _, y in points})
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2 and y1 != y2:
            edges.append((x1, min(y1, y2), max(y1, y2)))
    rects = []
    for low, high in zip(rows, rows[1:]):
        crossings = sorted(x for x, y1, y2 in edges if y1 <= low and y2 >= high)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rects.append((left, low, right, high))
    return rects


def place_rect(rect, width, height, orient, x, y):
    x1, y1, x2, y2 = rect
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        raise LayoutError(f"orientation {orient} of a placed cell is not handled")
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def turn_rect(rect, orient, x, y):
    x1, y1, x2, y2 = rect
    turns = {
        "N": lambda px, py: (px, py), "S": lambda px, py: (-px, -py),
        "W": lambda px, py: (-py, px), "E": lambda px, py: (py, -px),
        "FN": lambda px, py: (-px, py), "FS": lambda px, py: (px, -py),
        "FW": lambda px, py: (py, px), "FE": lambda px, py: (-py, -px),
    }
    ax, ay = turns[orient](x1, y1)
    bx, by = turns[orient](x2, y2)
    return (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
class Layer:
    def __init__(self, name, index):
        self.name = name
        self.index = index
        self.kind = None
        self.width = 0
        self.spacing = 0
        self.direction = None
        self.pitch = 0


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0
        self.height = 0
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = []


class Lef:
    def __init__(self, paths, units=1000):
        self.units = units
        self.layers = collections.OrderedDict()
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(path)

    def dbu(self, value):
        return int(round(float(value) * self.units))

    def read(self, path):
        with open(path) as channel:
            lines = [line.split("#")[0].strip() for line in channel]
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if not words:
                index += 1
            elif words[0] == "LAYER" and len(words) == 2:
                index = self.read_layer(lines, index, words[1])
            elif words[0] == "PROPERTYDEFINITIONS":
                index = skip_block(lines, index, "PROPERTYDEFINITIONS")
            elif words[0] == "VIA" and len(words) >= 2:
                index = self.read_via(lines, index, words[1])
            elif words[0] == "VIARULE" and len(words) >= 2:
                index = skip_block(lines, index, words[1])
            elif words[0] == "MACRO":
                index = self.read_macro(lines, index, words[1])
            else:
                index += 1

    def read_layer(self, lines, index, name):
        layer = self.layers.get(name) or Layer(name, len(self.layers))
        self.layers[name] = layer
        index += 1
        in_table = False
        while lines[index].split()[:2] != ["END", name]:
            words = lines[index].replace(";", " ").split()
            if words:
                if words[0] == "TYPE":
                    layer.kind = words[1]
                elif words[0] == "WIDTH" and not in_table and len(words) == 2:
                    layer.width = self.dbu(words[1])
                elif words[0] == "DIRECTION":
                    layer.direction = words[1]
                elif words[0] == "PITCH":
                    layer.pitch = self.dbu(words[1])
                elif words[0] == "SPACING" and len(words) == 2 and not layer.spacing:
                    layer.spacing = self.dbu(words[1])
                elif words[0] == "SPACINGTABLE":
                    in_table = True
                elif in_table and words[0] == "WIDTH" and len(words) >= 3 and not layer.spacing:
                    layer.spacing = self.dbu(words[2])
                if in_table and ";" in lines[index] and words[0] == "WIDTH":
                    in_table = False
            index += 1
        return index + 1

    def read_via(self, lines, index, name):
        shapes = []
        layer = None
        index += 1
        while lines[index].split()[:2] != ["END", name]:
            words = lines[index].replace(";", " ").split()
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT":
                values = [self.dbu(word) for word in words[1:5]]
                shapes.append((layer, tuple(values)))
            index += 1
        self.vias[name] = shapes
        return index + 1

    def read_macro(self, lines, index, name):
        macro = Macro(name)
        self.macros[name] = macro
        index += 1
        while lines[index].split()[:2] != ["END", name]:
            words = lines[index].replace(";", " ").split()
            if words and words[0] == "SIZE":
                macro.width = self.dbu(words[1])
                macro.height = self.dbu(words[3])
            elif words and words[0] == "PIN":
                index = self.read_pin(lines, index, macro, words[1])
                continue
            elif words and words[0] == "OBS":
                while lines[index] != "END":
                    index += 1
            index += 1
        return index + 1

    def read_pin(self, lines, index, macro, name):
        pin = Pin(name)
        macro.pins[name] = pin
        layer = None
        index += 1
        while lines[index].split()[:2] != ["END", name]:
            words = lines[index].replace(";", " ").split()
            if words:
                if words[0] == "DIRECTION":
                    pin.direction = words[1]
                elif words[0] == "USE":
                    pin.use = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    values = [self.dbu(word) for word in words[1:5]]
                    pin.shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                               max(values[0], values[2]), max(values[1], values[3]))))
                elif words[0] == "POLYGON":
                    text = lines[index]
                    while ";" not in text:
                        index += 1
                        text += " " + lines[index]
                    values = [self.dbu(word) for word in text.replace(";", " ").split()[1:]]
                    points = list(zip(values[0::2], values[1::2]))
                    pin.shapes.extend((layer, rect) for rect in polygon_rects(points))
            index += 1
        return index + 1

    def routing_layers(self):
        return [layer.name for layer in self.layers.values() if layer.kind == "ROUTING"]


def skip_block(lines, index, name):
    index += 1
    while lines[index].split()[:2] != ["END", name]:
        index += 1
    return index + 1


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")


class Statement:
    """One routing statement of a regular net: a wire, a via or a patch."""

    def __init__(self, text):
        self.text = " ".join(text.split())
        self.tokens = self.text.split()

    @property
    def layer(self):
        return self.tokens[0]

    @property
    def taper(self):
        return len(self.tokens) > 1 and self.tokens[1] in ("TAPER", "TAPERRULE")


class Net:
    def __init__(self, name, lines):
        self.name = name
        self.lines = lines
        text = " ".join(line.strip() for line in lines)
        if not text.endswith(";"):
            raise LayoutError(f"net {name} does not end with ';'")
        text = text[:-1]
        match = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", text)
        header = text if match is None else text[:match.start()]
        routing = "" if match is None else text[match.start():]
        self.keyword = match.group(1) if match else "ROUTED"
        name_end = header.index(name) + len(name)
        body = header[name_end:]
        plus = body.find("+")
        connection_text = body if plus < 0 else body[:plus]
        self.properties = "" if plus < 0 else " ".join(body[plus:].split())
        self.connections = [(inst, pin) for inst, pin in CONNECTION.findall(connection_text)]
        self.statements = []
        if routing:
            parts = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s|\sNEW\s", " " + routing + " ")
            self.statements = [Statement(part) for part in parts if part.strip()]
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", self.properties)
        self.rule = rule.group(1) if rule else None
        use = re.search(r"\+\s*USE\s+(\S+)", self.properties)
        self.use = use.group(1) if use else "SIGNAL"

    def render(self, connections=None, statements=None):
        """Net text in the writer's own layout: connections, properties, wiring."""
        connections = self.connections if connections is None else connections
        statements = self.statements if statements is None else statements
        return render_net(self.name, connections, self.properties, statements, self.keyword)


def render_net(name, connections, properties, statements, keyword="ROUTED"):
    lines = []
    line = f"    - {name}"
    for count, (inst, pin) in enumerate(connections):
        if count and count % 7 == 0:
            lines.append(line)
            line = "     "
        line += f" ( {inst} {pin} )"
    if properties:
        line += " " + properties
    lines.append(line)
    for count, statement in enumerate(statements):
        prefix = f"+ {keyword}" if count == 0 else "NEW"
        lines.append(f"      {prefix} {statement.text}")
    lines[-1] += " ;"
    return [line + "\n" for line in lines]


class Def:
    def __init__(self, path):
        self.path = path
        with open(path) as channel:
            self.lines = channel.readlines()
        self.sections = {}
        for index, line in enumerate(self.lines):
            if line[:1].isupper():
                words = line.split()
                if words[0] == "END" and len(words) > 1 and words[1] in self.sections:
                    self.sections[words[1]] = (self.sections[words[1]][0], index)
                elif len(words) == 3 and words[2] == ";" and words[1].isdigit():
                    self.sections[words[0]] = (index, None)
        for name in ("COMPONENTS", "NETS"):
            if name not in self.sections or self.sections[name][1] is None:
                raise LayoutError(f"{path}: no {name} section")
        self.units = 1000
        for line in self.lines[:self.sections["COMPONENTS"][0]]:
            if line.startswith("UNITS DISTANCE MICRONS"):
                self.units = int(line.split()[3])
        self._components = None
        self._pins = None
        self._nets = None
        self._vias = None
        self._rules = None

    def section(self, name):
        start, end = self.sections[name]
        return start, end

    # Components ------------------------------------------------------------
    @property
    def components(self):
        if self._components is None:
            self._components = {}
            start, end = self.section("COMPONENTS")
            for line in self.lines[start + 1:end]:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    self._components[name] = (master, int(x), int(y), orient)
        return self._components

    # Ports -------------------------------------------------------------------
    @property
    def pins(self):
        if self._pins is None:
            self._pins = {}
            if "PINS" in self.sections:
                start, end = self.section("PINS")
                text = " ".join(line.strip() for line in self.lines[start + 1:end])
                for entry in text.split(";"):
                    words = entry.replace("(", " ( ").replace(")", " ) ").split()
                    if len(words) < 2 or words[0] != "-":
                        continue
                    self._pins[words[1]] = parse_port(words)
        return self._pins

    # Nets --------------------------------------------------------------------
    @property
    def nets(self):
        """Net name to (first line, last line) in the NETS section."""
        if self._nets is None:
            self._nets = collections.OrderedDict()
            start, end = self.section("NETS")
            index = start + 1
            while index < end:
                line = self.lines[index]
                if line.lstrip().startswith("- "):
                    name = line.split()[1]
                    first = index
                    while not self.lines[index].rstrip().endswith(";"):
                        index += 1
                    self._nets[name] = (first, index)
                index += 1
        return self._nets

    def net(self, name):
        first, last = self.nets[name]
        return Net(name, self.lines[first:last + 1])

    def connections(self):
        """Every (instance, pin) and port of the NETS section, with its net."""
        owner = {}
        for name, (first, last) in self.nets.items():
            header = []
            for line in self.lines[first:last + 1]:
                stripped = line.strip()
                if stripped.startswith("+ ROUTED") or stripped.startswith("NEW ") or stripped.startswith("+ FIXED"):
                    break
                header.append(stripped)
            text = " ".join(header)
            text = text[text.index(name) + len(name):]
            plus = text.find("+")
            if plus >= 0:
                text = text[:plus]
            for inst, pin in CONNECTION.findall(text):
                owner[(inst, pin)] = name
        return owner

    # Vias and rules ----------------------------------------------------------
    @property
    def vias(self):
        if self._vias is None:
            self._vias = {}
            if "VIAS" in self.sections:
                start, end = self.section("VIAS")
                text = " ".join(line.strip() for line in self.lines[start + 1:end])
                for entry in text.split(";"):
                    words = entry.replace("(", " ( ").replace(")", " ) ").split()
                    if len(words) >= 2 and words[0] == "-":
                        self._vias[words[1]] = parse_generated_via(words)
        return self._vias

    @property
    def rules(self):
        """Non-default rules: name to {layer: (width, spacing)}."""
        if self._rules is None:
            self._rules = {}
            if "NONDEFAULTRULES" in self.sections:
                start, end = self.section("NONDEFAULTRULES")
                text = " ".join(line.strip() for line in self.lines[start + 1:end])
                for entry in text.split(";"):
                    words = entry.split()
                    if len(words) < 2 or words[0] != "-":
                        continue
                    rule = {}
                    for position, word in enumerate(words):
                        if word == "LAYER":
                            layer = words[position + 1]
                            width = spacing = 0
                            if words[position + 2] == "WIDTH":
                                width = int(words[position + 3])
                            if position + 5 < len(words) and words[position + 4] == "SPACING":
                                spacing = int(words[position + 5])
                            rule[layer] = (width, spacing)
                    self._rules[words[1]] = rule
        return self._rules


def parse_port(words):
    port = {"net": None, "direction": "INPUT", "shapes": []}
    layer_rects = []
    position = 2
    while position < len(words):
        word = words[position]
        if word == "+" and position + 1 < len(words):
            key = words[position + 1]
            if key == "NET":
                port["net"] = words[position + 2]
            elif key == "DIRECTION":
                port["direction"] = words[position + 2]
            elif key == "LAYER":
                layer = words[position + 2]
                at = position + 3
                if words[at] == "MASK":
                    at += 2
                if words[at] == "SPACING" or words[at] == "DESIGNRULEWIDTH":
                    at += 2
                values = [int(words[at + 1]), int(words[at + 2]), int(words[at + 5]), int(words[at + 6])]
                layer_rects.append((layer, tuple(values)))
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[position + 3]), int(words[position + 4]), words[position + 6]
                for layer, rect in layer_rects:
                    port["shapes"].append((layer, turn_rect(rect, orient, x, y)))
                layer_rects = []
        position += 1
    return port


def parse_generated_via(words):
    values = {}
    position = 2
    while position < len(words):
        if words[position] == "+":
            key = words[position + 1]
            values[key] = []
            position += 2
            while position < len(words) and words[position] != "+":
                values[key].append(words[position])
                position += 1
        else:
            position += 1
    shapes = []
    if "VIARULE" in values:
        cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
        bottom, cut, top = values["LAYERS"]
        space_x, space_y = (int(value) for value in values["CUTSPACING"])
        enclosure = [int(value) for value in values["ENCLOSURE"]]
        rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
        half_x = (columns * cut_x + (columns - 1) * space_x) // 2
        half_y = (rows * cut_y + (rows - 1) * space_y) // 2
        shapes.append((cut, (-half_x, -half_y, half_x, half_y)))
        shapes.append((bottom, (-half_x - enclosure[0], -half_y - enclosure[1],
                                half_x + enclosure[0], half_y + enclosure[1])))
        shapes.append((top, (-half_x - enclosure[2], -half_y - enclosure[3],
                             half_x + enclosure[2], half_y + enclosure[3])))
        shapes = [(layer, (x1 + origin_x, y1 + origin_y, x2 + origin_x, y2 + origin_y))
                  for layer, (x1, y1, x2, y2) in shapes]
    for position, word in enumerate(words):
        if word == "RECT" and words[position - 1] == "+":
            layer = words[position + 1]
            numbers = [int(value) for value in words[position + 2:position + 10] if value.lstrip("-").isdigit()]
            shapes.append((layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                   max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
    return shapes


# ---------------------------------------------------------------------------
# Wiring geometry
# ---------------------------------------------------------------------------
class Geometry:
    """Shapes of routing statements and pins, from the LEF and the DEF."""

    def __init__(self, lef, design):
        self.lef = lef
        self.design = design
        self.vias = dict(lef.vias)
        self.vias.update(design.vias)
        self.via_layers = {name: {layer for layer, _ in shapes} for name, shapes in self.vias.items()}

    def layer_width(self, layer, rule, taper):
        if rule and not taper:
            width = self.design.rules.get(rule, {}).get(layer, (0, 0))[0]
            if width:
                return width
        return self.lef.layers[layer].width

    def via_switch(self, via, layer):
        """The metal layer that a path continues on after a via."""
        metals = [name for name in self.via_layers[via] if self.lef.layers[name].kind == "ROUTING"]
        metals.sort(key=lambda name: self.lef.layers[name].index)
        if layer == metals[0]:
            return metals[-1]
        return metals[0]

    def statement_shapes(self, statement, rule=None):
        """Shapes of one statement as (layer, rect, kind), kind wire, via or patch."""
        return self.statement_parts(statement, rule)[0]

    def statement_parts(self, statement, rule=None):
        """Shapes of one statement, and its vias as (name, x, y, layer before the via)."""
        tokens = statement.tokens
        layer = tokens[0]
        width = self.layer_width(layer, rule, statement.taper)
        position = 1
        if position < len(tokens) and tokens[position] == "TAPER":
            position += 1
        elif position < len(tokens) and tokens[position] == "TAPERRULE":
            width = self.layer_width(layer, tokens[position + 1], False)
            position += 2
        if position < len(tokens) and tokens[position] == "STYLE":
            position += 2
        shapes = []
        vias = []
        current = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = current[0] if values[0] == "*" else int(values[0])
                y = current[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                point = (x, y, extension)
                if current is not None:
                    shapes.append((layer, segment_rect(current, point, width), "wire"))
                current = point
                position = close + 1
            elif token == "MASK":
                position += 2
            elif token == "VIRTUAL":
                close = tokens.index(")", position)
                values = tokens[position + 2:close]
                x = current[0] if values[0] == "*" else int(values[0])
                y = current[1] if values[1] == "*" else int(values[1])
                current = (x, y, None)
                position = close + 1
            elif token == "RECT":
                values = [int(value) for value in tokens[position + 2:position + 6]]
                shapes.append((layer, (current[0] + values[0], current[1] + values[1],
                                       current[0] + values[2], current[1] + values[3]), "patch"))
                position += 7
            else:
                if token not in self.vias:
                    raise LayoutError(f"via {token} is defined in neither the LEF nor the DEF")
                for via_layer, (x1, y1, x2, y2) in self.vias[token]:
                    shapes.append((via_layer, (x1 + current[0], y1 + current[1], x2 + current[0], y2 + current[1]),
                                   "via"))
                vias.append((token, current[0], current[1], layer))
                layer = self.via_switch(token, layer)
                width = self.layer_width(layer, rule, statement.taper)
                position += 1
        return shapes, vias

    def statement_vias(self, statement):
        return [token for token in statement.tokens[1:] if token in self.vias]

    def statement_layers(self, statement, rule=None):
        return {layer for layer, _, _ in self.statement_shapes(statement, rule)}

    def terminal_shapes(self, inst, pin):
        if inst == "PIN":
            port = self.design.pins.get(pin)
            if port is None:
                raise LayoutError(f"port {pin} is not in the PINS section")
            return port["shapes"]
        component = self.design.components.get(inst)
        if component is None:
            raise LayoutError(f"instance {inst} is not placed")
        master, x, y, orient = component
        macro = self.lef.macros.get(master)
        if macro is None or pin not in macro.pins:
            raise LayoutError(f"{master} has no pin {pin} ({inst})")
        return [(layer, place_rect(rect, macro.width, macro.height, orient, x, y))
                for layer, rect in macro.pins[pin].shapes]

    def pin_direction(self, inst, pin):
        if inst == "PIN":
            direction = self.design.pins.get(pin, {}).get("direction", "INPUT")
            # A block input drives its net, a block output loads it.
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, direction)
        master = self.design.components[inst][0]
        return self.lef.macros[master].pins[pin].direction


def segment_rect(start, end, width):
    half = width // 2
    start_extension = half if start[2] is None else start[2]
    end_extension = half if end[2] is None else end[2]
    (x1, y1), (x2, y2) = start[:2], end[:2]
    if y1 == y2:
        if x1 <= x2:
            return (x1 - start_extension, y1 - half, x2 + end_extension, y1 + half)
        return (x2 - end_extension, y1 - half, x1 + start_extension, y1 + half)
    if x1 == x2:
        if y1 <= y2:
            return (x1 - half, y1 - start_extension, x1 + half, y2 + end_extension)
        return (x1 - half, y2 - end_extension, x1 + half, y1 + start_extension)
    raise LayoutError(f"diagonal wire from {start[:2]} to {end[:2]}")


def wire_length(statement_shapes):
    """Centre-line length of the wires of one statement, by layer."""
    lengths = collections.Counter()
    for layer, (x1, y1, x2, y2), kind in statement_shapes:
        if kind == "wire":
            lengths[layer] += max(x2 - x1, y2 - y1) - min(x2 - x1, y2 - y1)
    return lengths


class ShapeIndex:
    """Shapes by layer in a coarse grid, for overlap queries."""

    def __init__(self, step=5000):
        self.step = step
        self.cells = collections.defaultdict(list)

    def keys(self, layer, rect):
        step = self.step
        for gx in range(rect[0] // step, rect[2] // step + 1):
            for gy in range(rect[1] // step, rect[3] // step + 1):
                yield (layer, gx, gy)

    def add(self, layer, rect, owner):
        for key in self.keys(layer, rect):
            self.cells[key].append((rect, owner))

    def touching(self, layer, rect):
        found = set()
        for key in self.keys(layer, rect):
            for other, owner in self.cells.get(key, ()):
                if owner not in found and overlaps(rect, other):
                    found.add(owner)
        return found

    def within(self, layer, rect, room):
        """Shapes closer to rect than room, as (rect, owner)."""
        area = (rect[0] - room, rect[1] - room, rect[2] + room, rect[3] + room)
        found = set()
        for key in self.keys(layer, area):
            for other, owner in self.cells.get(key, ()):
                if overlaps(area, other) and distance(rect, other) < room:
                    found.add((other, owner))
        return found


# ---------------------------------------------------------------------------
# Connectivity of a net's wiring
# ---------------------------------------------------------------------------
class Wiring:
    """Statements of one net as a graph of touching shapes, with its pins."""

    def __init__(self, geometry, net, terminals):
        self.net = net
        self.shapes = [geometry.statement_shapes(statement, net.rule) for statement in net.statements]
        self.layers = [{layer for layer, _, _ in shapes} for shapes in self.shapes]
        index = ShapeIndex()
        for number, shapes in enumerate(self.shapes):
            for layer, rect, _ in shapes:
                index.add(layer, rect, number)
        self.neighbours = [set() for _ in self.shapes]
        self.contacts = {}
        for number, shapes in enumerate(self.shapes):
            for layer, rect, _ in shapes:
                self.neighbours[number] |= index.touching(layer, rect) - {number}
        self.pin_shapes = {}
        for terminal in terminals:
            touched = set()
            self.pin_shapes[terminal] = geometry.terminal_shapes(*terminal)
            for layer, rect in self.pin_shapes[terminal]:
                touched |= index.touching(layer, rect)
            self.contacts[terminal] = touched

    def upper(self, number):
        return bool(self.layers[number] & UPPER_LAYERS)

    def groups(self, alive, terminals):
        """Terminals joined by the alive statements, as a terminal to group number map."""
        parent = {}

        def find(node):
            while parent.setdefault(node, node) != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        def join(a, b):
            parent[find(a)] = find(b)

        for number in alive:
            find(("s", number))
            for other in self.neighbours[number]:
                if other in alive:
                    join(("s", number), ("s", other))
        for terminal in terminals:
            find(("t", terminal))
            for number in self.contacts[terminal]:
                if number in alive:
                    join(("t", terminal), ("s", number))
        return {terminal: find(("t", terminal)) for terminal in terminals}

    def dangling(self, number, alive, remaining):
        """A statement that joins nothing: a wire touched at one place only,
        a via touched on one side only, or a patch with nothing left around it.
        A via on a pin with nothing on its other side joins nothing either."""
        kinds = {kind for _, _, kind in self.shapes[number]}
        on_pins = [terminal for terminal in remaining if number in self.contacts[terminal]]
        if on_pins and "via" not in kinds:
            return False
        around = [other for other in self.neighbours[number] if other in alive]
        if not around and not on_pins:
            return True
        if "patch" in kinds and len(kinds) == 1:
            return False
        if "via" in kinds:
            metals = [(layer, rect) for layer, rect, kind in self.shapes[number] if layer.startswith("met")
                      or layer == "li1"]
            sides = set()
            touching = [self.shapes[other] for other in around]
            touching += [[(layer, rect, "pin") for layer, rect in self.pin_shapes[terminal]] for terminal in on_pins]
            for shapes in touching:
                for layer, rect in metals:
                    if any(layer == other_layer and overlaps(rect, other_rect)
                           for other_layer, other_rect, _ in shapes):
                        sides.add(layer)
            return len(sides) <= 1
        wires = [(layer, rect) for layer, rect, kind in self.shapes[number] if kind == "wire"]
        if len(wires) != 1:
            return False
        layer, rect = wires[0]
        horizontal = rect[2] - rect[0] >= rect[3] - rect[1]
        low, high = (0, 2) if horizontal else (1, 3)
        start, end = None, None
        for other in around:
            for other_layer, other_rect, _ in self.shapes[other]:
                if other_layer == layer and overlaps(rect, other_rect):
                    first = max(rect[low], other_rect[low])
                    last = min(rect[high], other_rect[high])
                    start = first if start is None else max(start, first)
                    end = last if end is None else min(end, last)
        return start is not None and start <= end


# ---------------------------------------------------------------------------
# Taps for branches
# ---------------------------------------------------------------------------
def tap_candidates(geometry, statements, rule, target, layers=ROUTING_LAYERS):
    """Straight pieces of a net's own wire on the routing layers, clear of its
    other shapes, that a branch to the target pin can end on, nearest first.
    Each span of free wire gives a place a pitch apart along its length."""
    lef = geometry.lef
    shapes = [geometry.statement_shapes(statement, rule) for statement in statements]
    target_shapes = geometry.terminal_shapes(*target)
    target_x = sum((rect[0] + rect[2]) / 2 for _, rect in target_shapes) / len(target_shapes)
    target_y = sum((rect[1] + rect[3]) / 2 for _, rect in target_shapes) / len(target_shapes)
    found = []
    for number, statement_shapes in enumerate(shapes):
        for layer, rect, kind in statement_shapes:
            if kind != "wire" or layer not in layers:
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
            half_length, half_width = length // 2, width // 2
            pin = ((-half_length, -half_width, half_length, half_width) if horizontal
                   else (-half_width, -half_length, half_width, half_length))
            for start, end in spans:
                if end - start < length + 2 * gap:
                    continue
                first = start + gap + half_length
                first += -first % 10
                last = end - gap - half_length
                if first > last:
                    continue
                nearest = int(min(max(wanted, first), last))
                nearest -= (nearest - first) % 10
                places = {nearest}
                places.update(range(first, last + 1, layer_rule.pitch))
                wire = {"statement": number, "layer": layer, "rect": rect, "pin": pin, "horizontal": horizontal,
                        "gap": gap, "line": centre_line, "first": first, "last": last,
                        "target": (target_x, target_y)}
                found.extend(place_tap(wire, centre) for centre in places)
    found.sort(key=lambda tap: (tap["distance"], tap["statement"], tap["x"], tap["y"]))
    return found


def place_tap(wire, centre):
    """A tap at centre along a wire, with the cut that frees it from the net."""
    tap = dict(wire)
    rect, gap = wire["rect"], wire["gap"]
    half_length = (wire["pin"][2] if wire["horizontal"] else wire["pin"][3])
    if wire["horizontal"]:
        tap["x"], tap["y"] = centre, wire["line"]
        tap["cut"] = (centre - half_length - gap, rect[1], centre + half_length + gap, rect[3])
    else:
        tap["x"], tap["y"] = wire["line"], centre
        tap["cut"] = (rect[0], centre - half_length - gap, rect[2], centre + half_length + gap)
    tap["distance"] = abs(tap["x"] - wire["target"][0]) + abs(tap["y"] - wire["target"][1])
    return tap


def choose_tap(geometry, statements, rule, target, taken=(), reachable=None):
    """The nearest tap that keeps clear of the taps already taken on the net
    and, where a test is given, that the router can reach. A place that comes
    too close to a taken tap slides along its span to clear it. None where
    the net has no such piece."""
    def clashes(tap):
        gap = tap["gap"]
        room = (tap["cut"][0] - gap, tap["cut"][1] - gap, tap["cut"][2] + gap, tap["cut"][3] + gap)
        return [other for other in taken if other["layer"] == tap["layer"] and overlaps(room, other["cut"])]

    for tap in tap_candidates(geometry, statements, rule, target):
        clashing = clashes(tap)
        if clashing:
            low, high = (0, 2) if tap["horizontal"] else (1, 3)
            half_length = tap["pin"][high]
            clearance = 2 * tap["gap"] + half_length + 5
            slid = [place_tap(tap, centre - centre % 10 + (10 if centre % 10 else 0)) for centre in
                    (max(other["cut"][high] for other in clashing) + clearance,)] + \
                   [place_tap(tap, centre - centre % 10) for centre in
                    (min(other["cut"][low] for other in clashing) - clearance,)]
            slid = [other for other in slid if tap["first"] <= (other["x"] if tap["horizontal"] else other["y"])
                    <= tap["last"] and not clashes(other)]
            if not slid:
                continue
            tap = min(slid, key=lambda other: other["distance"])
        if reachable is None or reachable(tap):
            return tap
    return None


def read_edits(path):
    """Edit list: JSON (a list of objects with op, instance, pin, net) or text lines."""
    with open(path) as channel:
        text = channel.read()
    edits = []
    if path.endswith(".json"):
        import json
        for entry in json.loads(text):
            edits.append((entry["op"], entry.get("instance"), entry.get("pin"), entry.get("net")))
        return edits
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "connect" and len(words) == 4:
            edits.append(("connect", words[1], words[2], words[3]))
        elif words[0] == "disconnect" and len(words) == 3:
            edits.append(("disconnect", words[1], words[2], None))
        elif words[0] == "create" and len(words) == 2:
            edits.append(("create", None, None, words[1]))
        else:
            raise LayoutError(f"{path}:{number}: not an edit: {line.strip()}")
    return edits
