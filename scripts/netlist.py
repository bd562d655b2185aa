# ---------------------------------------------------------------------------
# netlist.py  Flat gate-level netlist reader and writer
# ---------------------------------------------------------------------------

import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v")
SRAM_MODEL = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    """Escaped identifiers lose their backslash, so names match the layout's."""
    return name[1:] if name.startswith("\\") else name


def nets_of(expression):
    """The nets of a pin connection, a concatenation split into its parts."""
    if expression is None:
        return []
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",") if "'" not in part]
    return [expression]


def verilog_name(name):
    """Names are kept as written, an escaped one with its backslash."""
    if name.startswith("\\") and " " not in name:
        return name + " "
    return name


# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d+|dlymetal6s\d+s)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+$")


def inversion(cell):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    if BUFFER.match(cell):
        return 0
    if INVERTER.match(cell):
        return 1
    return None


# ---------------------------------------------------------------------------
# Cell pin directions
# ---------------------------------------------------------------------------
def pin_directions(paths=(CELL_MODELS, SRAM_MODEL)):
    """Directions of every cell pin, from the kit's Verilog models."""
    directions = {}
    for path in paths:
        if not os.path.exists(path):
            raise SystemExit(f"netlist: cell models {path} not found")
        module = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                    directions.setdefault(module, {})
                    continue
                match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[[^\]]*\]\s*)?(.*?);", line)
                if match and module:
                    for name in match.group(3).split(","):
                        name = name.strip()
                        if name:
                            directions[module][name] = match.group(1)
    return directions


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins

    def text(self):
        connections = ",\n    ".join(f".{pin}({verilog_name(net) if net else ''})" for pin, net in self.pins.items())
        return f" {self.cell} {verilog_name(self.name)} ({connections});\n"


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        start = re.search(r"^\s*module\s", text, flags=re.M)
        if not start:
            raise SystemExit(f"netlist: no module in {path}")
        stream = tokens(text[start.start():])
        self.module = stream[1]
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.wires = []
        self.instances = []
        self.by_name = {}
        position = stream.index("(") + 1
        while stream[position] != ")":
            if stream[position] != ",":
                self.port_order.append(stream[position])
            position += 1
        position = stream.index(";", position) + 1
        while position < len(stream) and stream[position] != "endmodule":
            end = stream.index(";", position)
            self._statement(stream[position:end])
            position = end + 1

    def _statement(self, words):
        if words[0] in ("input", "output", "inout", "wire"):
            width = None
            names = words[1:]
            if names and names[0] == "[":
                close = names.index("]")
                msb, lsb = int(names[1]), int(names[3])
                width = (msb, lsb)
                names = names[close + 1:]
            for name in names:
                if name == ",":
                    continue
                if words[0] == "wire":
                    self.wires.append((name, width))
                else:
                    self.ports[name] = words[0]
                    self.widths[name] = width
            return
        if words[0] == "assign":
            raise SystemExit("netlist: assign statements are not expected in a layout netlist")
        cell, name = words[0], words[1]
        pins = {}
        index = words.index("(") + 1
        while index < len(words) - 1:
            if words[index] == ".":
                pin = words[index + 1]
                close = index + 3
                depth = 1
                net = []
                while depth:
                    word = words[close]
                    if word == "(":
                        depth += 1
                    elif word == ")":
                        depth -= 1
                        if not depth:
                            break
                    net.append(word)
                    close += 1
                pins[pin] = "".join(word + " " if word.startswith("\\") else word for word in net).strip() or None
                index = close + 1
            else:
                index += 1
        instance = Instance(cell, name, pins)
        self.instances.append(instance)
        self.by_name[name] = instance

    # -----------------------------------------------------------------------
    # Connectivity
    # -----------------------------------------------------------------------
    def connectivity(self, directions):
        """Driver (instance, pin) and loads of every net; ports drive or load as 'PORT'."""
        drivers = {}
        loads = {}
        for name, direction in self.ports.items():
            for bit in self.bits(name):
                if direction == "input":
                    drivers[bit] = ("PORT", bit)
                else:
                    loads.setdefault(bit, []).append(("PORT", bit))
        for instance in self.instances:
            cell_pins = directions.get(instance.cell)
            if cell_pins is None and not any(instance.pins.values()):
                continue
            if cell_pins is None:
                raise SystemExit(f"netlist: no model for cell {instance.cell}")
            for pin, expression in instance.pins.items():
                for net in nets_of(expression):
                    if cell_pins.get(pin) == "output":
                        if net in drivers:
                            raise SystemExit(f"netlist: net {net} has two drivers")
                        drivers[net] = (instance, pin)
                    else:
                        loads.setdefault(net, []).append((instance, pin))
        return drivers, loads

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = 1 if msb >= lsb else -1
        return [f"{name}[{bit}]" for bit in range(lsb, msb + step, step)]

    # -----------------------------------------------------------------------
    # Writing
    # -----------------------------------------------------------------------
    def write(self, path):
        with open(path, "w") as handle:
            handle.write(f"module {self.module} (" + ",\n    ".join(verilog_name(port) for port in self.port_order) + ");\n")
            for name in self.port_order:
                width = self.widths.get(name)
                bus = f" [{width[0]}:{width[1]}]" if width else ""
                handle.write(f" {self.ports[name]}{bus} {verilog_name(name)};\n")
            for name, width in self.wires:
                bus = f" [{width[0]}:{width[1]}]" if width else ""
                handle.write(f" wire{bus} {verilog_name(name)};\n")
            handle.write("\n")
            for instance in self.instances:
                handle.write(instance.text())
            handle.write("endmodule\n")

    def add_wire(self, name):
        self.wires.append((name, None))

    def add_instance(self, cell, name, pins):
        if name in self.by_name:
            raise SystemExit(f"netlist: instance {name} exists")
        instance = Instance(cell, name, pins)
        self.instances.append(instance)
        self.by_name[name] = instance
        return instance

    def remove_output(self, name):
        """The output becomes an internal wire, as the reference lacks it."""
        if self.ports.get(name) != "output":
            raise SystemExit(f"netlist: {self.module} has no output {name}")
        self.port_order.remove(name)
        del self.ports[name]
        self.wires.append((name, self.widths.pop(name)))


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------
def main(arguments):
    if len(arguments) >= 3 and arguments[0] == "remove-output":
        netlist = Netlist(arguments[1])
        for name in arguments[3:]:
            netlist.remove_output(name)
        netlist.write(arguments[2])
        print(f"netlist: {arguments[2]} written without {' '.join(arguments[3:])}")
        return 0
    print("usage: netlist.py remove-output IN.v OUT.v PORT...")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
