# ---------------------------------------------------------------------------
# eco1_compare.py  Changed cones between two netlists, as a layout patch
# ---------------------------------------------------------------------------
# python3 eco/eco1_compare.py OLD_SYNTH NEW_SYNTH LAYOUT_NETLIST PATCH_TCL REPORT

import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import netlist

sys.setrecursionlimit(100000)

PREFIX = "eco1_"
LIBRARY = "sky130_fd_sc_hd__"
REGISTER = re.compile(r"sky130_fd_sc_hd__s?df[xrs]tp_\d+$")
LATCH = re.compile(r"sky130_fd_sc_hd__dl[xr]\w+_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
TIE = re.compile(r"sky130_fd_sc_hd__conb_\d+$")
CONSTANT = re.compile(r"^\d+'[bB]([01])$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
CLOCK_PINS = {"CLK", "clk0", "clk1"}
SCAN_PINS = {"SCD", "SCE"}
SCAN_MASTER = {"dfxtp": "sdfxtp", "dfrtp": "sdfrtp", "dfstp": "sdfstp"}


def function(cell):
    """A cell's logic function: its master without the drive strength."""
    return re.sub(r"_\d+$", "", cell)


def base_name(name):
    """A register without the suffix that its inferred type gives it."""
    return REGISTER_SUFFIX.sub("", netlist.plain(name))


def tcl(name):
    return "{" + name + "}"


def kind_of(cell):
    if not cell.startswith(LIBRARY):
        return "macro"
    if REGISTER.match(cell):
        return "register"
    if CLOCK_GATE.match(cell):
        return "gate"
    if LATCH.match(cell):
        return "latch"
    if TIE.match(cell):
        return "tie"
    if netlist.inversion(cell) == 0:
        return "buffer"
    return "logic"


# ---------------------------------------------------------------------------
# Cell functions
# ---------------------------------------------------------------------------
LIBERTY = os.path.join(netlist.PDK_ROOT, "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
WIDTH = 8192
MASK = (1 << WIDTH) - 1


def cell_functions(path=LIBERTY):
    """Output functions of the library's combinational cells, compiled."""
    functions = {}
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
                if "VPWR" in text or "VGND" in text:
                    continue
                functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


# ---------------------------------------------------------------------------
# Netlist with cone values
# ---------------------------------------------------------------------------
class Design:
    """A flat netlist whose nets carry the value of their cone.

    A cone ends at register outputs (by register name without its type
    suffix), clock gate and macro outputs, input ports and constants. Each
    such leaf takes the same random word of WIDTH bits in both netlists, and
    every gate is evaluated from the library's function, so that two nets of
    equal value are taken for equal logic of equally named leaves.
    """

    def __init__(self, path, directions, functions):
        self.path = path
        self.design = netlist.Netlist(path)
        self.drivers, self.loads = self.design.connectivity(directions)
        self.directions = directions
        self.functions = functions
        self.values = {}
        self.instances = {netlist.plain(instance.name): instance for instance in self.design.instances}
        self.registers = {}
        for name, instance in self.instances.items():
            if kind_of(instance.cell) == "register":
                self.registers[base_name(name)] = instance

    def inputs(self, instance):
        pins = self.directions.get(instance.cell, {})
        return sorted(pin for pin, net in instance.pins.items() if net and pins.get(pin) == "input")

    def leaf(self, net):
        """The key of a leaf net, or None for a gate's output."""
        match = CONSTANT.match(net)
        if match:
            return ("constant", match.group(1))
        driver = self.drivers.get(net)
        if driver is None:
            return ("undriven",)
        instance, pin = driver
        if instance == "PORT":
            return ("port", netlist.plain(pin))
        kind = kind_of(instance.cell)
        name = netlist.plain(instance.name)
        if kind == "register":
            return ("register", base_name(name), pin)
        if kind in ("gate", "macro", "latch"):
            return (kind, name, pin)
        if kind == "tie":
            return ("constant", "1" if pin == "HI" else "0")
        return None

    @staticmethod
    def leaf_value(key):
        if key[0] == "constant":
            return MASK if key[1] == "1" else 0
        if key[0] == "undriven":
            return 0
        return random.Random(repr(key)).getrandbits(WIDTH)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                self.values[current] = self.leaf_value(key)
                stack.pop()
                continue
            instance, pin = self.drivers[current]
            sources = [instance.pins[input_pin] for input_pin in self.inputs(instance)]
            waiting = [source for source in sources if source not in self.values]
            if waiting:
                if len(stack) > 10 * len(self.drivers):
                    raise SystemExit(f"eco1_compare: loop through {netlist.plain(current)} in {self.path}")
                stack.extend(waiting)
                continue
            cell_function = self.functions.get(instance.cell, {}).get(pin)
            if cell_function is None:
                raise SystemExit(f"eco1_compare: no function for {instance.cell}/{pin}")
            inputs = {input_pin: self.values[instance.pins[input_pin]] for input_pin in self.inputs(instance)}
            self.values[current] = eval(cell_function, {}, inputs) & MASK
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """Net of every cone end: register, gate and macro inputs, outputs."""
        ends = {}
        for name, instance in self.instances.items():
            kind = kind_of(instance.cell)
            if kind == "register":
                owner = ("register", base_name(name))
            elif kind in ("gate", "macro"):
                owner = (kind, name)
            else:
                continue
            for pin in self.inputs(instance):
                ends[owner + (pin,)] = instance.pins[pin]
        for port, direction in self.design.ports.items():
            if direction != "output" or port.startswith("scan_out"):
                continue
            for bit in self.design.bits(port):
                if bit in self.drivers:
                    ends[("output", netlist.plain(bit))] = bit
        return ends


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------
# Equal values on random words only suggest equal logic: a difference behind a
# wide AND is seldom seen. Each such pair of nets is proved equal by ABC on a
# miter of the two cones, and a pair that is not proved counts as different.
class Prover:
    def __init__(self, old, new, work_dir, label):
        self.designs = (old, new)
        self.work_dir = work_dir
        self.label = label
        self.runs = 0

    @staticmethod
    def cone(design, nets):
        gates = []
        leaves = {}
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            key = design.leaf(net)
            if key is not None:
                leaves[net] = key
                continue
            instance, pin = design.drivers[net]
            gates.append((net, instance, pin))
            stack.extend(instance.pins[input_pin] for input_pin in design.inputs(instance))
        return gates, leaves

    @staticmethod
    def rows(design, instance, pin):
        inputs = design.inputs(instance)
        cell_function = design.functions[instance.cell][pin]
        rows = []
        for pattern in range(1 << len(inputs)):
            bits = {name: (pattern >> index) & 1 for index, name in enumerate(inputs)}
            if eval(cell_function, {}, bits) & 1:
                rows.append("".join(str(bits[name]) for name in inputs) + " 1")
        return inputs, rows

    def write(self, design, path, outputs, leaf_names):
        gates, leaves = self.cone(design, [net for _, net in outputs])
        names = {}

        def name(net):
            if net not in names:
                key = leaves.get(net)
                if key is not None and key[0] not in ("constant", "undriven"):
                    names[net] = leaf_names[key]
                else:
                    names[net] = f"n{len(names)}"
            return names[net]

        lines = [".model cones", ".inputs " + " ".join(sorted(set(leaf_names.values()))),
                 ".outputs " + " ".join(output for output, _ in outputs)]
        for net, key in leaves.items():
            if key[0] in ("constant", "undriven"):
                lines.append(f".names {name(net)}")
                if key == ("constant", "1"):
                    lines.append("1")
        for net, instance, pin in gates:
            inputs, rows = self.rows(design, instance, pin)
            lines.append(".names " + " ".join([name(instance.pins[input_pin]) for input_pin in inputs] + [name(net)]))
            lines.extend(rows)
        for output, net in outputs:
            lines.append(f".names {name(net)} {output}")
            lines.append("1 1")
        lines.append(".end")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def prove(self, pairs):
        """Indices of the (old net, new net) pairs that ABC proves equal."""
        if not pairs:
            return set()
        self.runs += 1
        old, new = self.designs
        leaf_names = {}
        for design, nets in ((old, [pair[0] for pair in pairs]), (new, [pair[1] for pair in pairs])):
            for key in self.cone(design, nets)[1].values():
                if key[0] not in ("constant", "undriven") and key not in leaf_names:
                    leaf_names[key] = f"l{len(leaf_names)}"
        stem = os.path.join(self.work_dir, f"proof_{self.label}{self.runs}")
        outputs = [f"o{index:08d}" for index in range(len(pairs))]
        self.write(old, stem + "_old.blif", list(zip(outputs, [pair[0] for pair in pairs])), leaf_names)
        self.write(new, stem + "_new.blif", list(zip(outputs, [pair[1] for pair in pairs])), leaf_names)
        script = (f"miter -m {stem}_old.blif {stem}_new.blif; strash; fraig -C 100000; "
                  f"write_blif {stem}_miter.blif")
        with open(stem + ".log", "w") as log:
            status = subprocess.run(["yosys-abc", "-c", script], stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.exists(stem + "_miter.blif"):
            raise SystemExit(f"eco1_compare: ABC failed on {stem}, see {stem}.log")
        return self.constant_outputs(stem + "_miter.blif")

    @staticmethod
    def constant_outputs(path):
        """Miter outputs that are constant 0, by their order."""
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        outputs = []
        blocks = {}
        current = None
        for line in text.split("\n"):
            words = line.split()
            if words[:1] == [".outputs"]:
                outputs.extend(words[1:])
            elif words[:1] == [".names"]:
                current = words[-1]
                blocks[current] = (len(words) == 2, [])
            elif current and words and not words[0].startswith("."):
                blocks[current][1].append(line.strip())
        proved = set()
        for index, output in enumerate(outputs):
            single, rows = blocks.get(output, (False, ["?"]))
            if single and all(row == "0" for row in rows):
                proved.add(index)
        return proved


def compare(old, new, prover):
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    common = sorted(key for key in new_ends if key in old_ends)
    alike = [key for key in common if old.value(old_ends[key]) == new.value(new_ends[key])]
    proved = prover.prove([(old_ends[key], new_ends[key]) for key in alike])
    unproved = [key for index, key in enumerate(alike) if index not in proved]
    changed = sorted(set(common) - set(alike) | set(unproved))
    added = sorted(key for key in new_ends if key not in old_ends)
    dropped = sorted(key for key in old_ends if key not in new_ends)
    return changed, added, dropped, len(alike) - len(unproved)


class Patch:
    """Cells and connections that give the layout the new netlist's cones."""

    def __init__(self, old, new, layout, prover):
        self.old = old
        self.new = new
        self.layout = layout
        self.prover = prover
        self.reuse = {}
        self.lines = []
        self.references = {}
        self.copied = {}
        self.cell_count = 0
        self.net_count = 0
        self.reused = 0
        self.by_value = {}
        for net in layout.endpoints().values():
            layout.value(net)
        for net, value in layout.values.items():
            if net in layout.drivers and layout.leaf(net) not in (("constant", "0"), ("constant", "1"), ("undriven",)):
                self.by_value.setdefault(value, []).append(net)

    def layout_register(self, base):
        """Layout name of a register: its 1.0 name if it had one."""
        instance = self.old.registers.get(base) or self.new.registers.get(base)
        return netlist.plain(instance.name)

    def layout_net(self, value):
        """A net of the 1.0 layout, driven by a cell, that carries this value."""
        for net in self.by_value.get(value, []):
            if self.layout.drivers[net][0] != "PORT":
                return net
        return None

    def plan_reuse(self, roots):
        """Settles which nets of the new cones the layout already has.

        A walk from the ends stops at each net that a 1.0 net matches by
        value, and the matches are proved in one batch. Behind each match
        that fails, the walk goes on in the next round.
        """
        while True:
            pending = []
            seen = set()
            stack = list(roots)
            while stack:
                net = stack.pop()
                if net in seen or self.new.leaf(net) is not None:
                    continue
                seen.add(net)
                if net not in self.reuse:
                    found = self.layout_net(self.new.value(net))
                    if found:
                        pending.append((found, net))
                        continue
                    self.reuse[net] = None
                if self.reuse[net]:
                    continue
                instance, _ = self.new.drivers[net]
                stack.extend(instance.pins[pin] for pin in self.new.inputs(instance))
            if not pending:
                return
            proved = self.prover.prove(pending)
            for index, (old_net, net) in enumerate(pending):
                self.reuse[net] = netlist.plain(old_net) if index in proved else None

    def reference(self, net):
        """How the layout reaches a net of the new netlist."""
        if net in self.references:
            return self.references[net]
        key = self.new.leaf(net)
        if key is not None and key[0] == "constant" and CONSTANT.match(net):
            raise SystemExit(f"eco1_compare: literal constant {net} in {self.new.path}")
        if key is not None and key[0] == "undriven":
            raise SystemExit(f"eco1_compare: undriven net {netlist.plain(net)} in {self.new.path}")
        if key is not None and key[0] == "port":
            reference = ("port", key[1])
        elif key is not None and key[0] == "register":
            reference = ("pin", self.layout_register(key[1]), key[2])
        elif key is not None and key[0] != "constant":
            reference = ("pin", key[1], key[2])
        else:
            found = self.reuse.get(net) if key is None else None
            if found:
                reference = ("net", found)
                self.reused += 1
            else:
                instance, pin = self.new.drivers[net]
                reference = ("new", self.copy(instance)[pin])
        self.references[net] = reference
        return reference

    def copy(self, instance):
        """A copy of a gate of the new netlist; returns its output nets by pin."""
        name = netlist.plain(instance.name)
        if name in self.copied:
            return self.copied[name]
        directions = self.new.directions[instance.cell]
        outputs = {}
        for pin, net in instance.pins.items():
            if net and directions.get(pin) == "output":
                self.net_count += 1
                outputs[pin] = f"{PREFIX}net{self.net_count}"
        self.copied[name] = outputs
        self.cell_count += 1
        cell_name = f"{PREFIX}cell{self.cell_count}"
        connections = []
        for pin in sorted(instance.pins):
            net = instance.pins[pin]
            if not net:
                continue
            if directions.get(pin) == "output":
                connections.append(f"{pin} {{new {outputs[pin]}}}")
            else:
                connections.append(f"{pin} {{{' '.join(tcl(word) for word in self.reference(net))}}}")
        self.lines.append(f"eco_cell {cell_name} {instance.cell} {{{' '.join(connections)}}}")
        return outputs

    def connect(self, inst, pin, net):
        reference = " ".join(tcl(word) for word in self.reference(net))
        self.lines.append(f"eco_connect {tcl(inst)} {pin} {{{reference}}}")

    def drive_port(self, port, net):
        """An output takes its new cone behind the buffers that layout put on it."""
        reference = " ".join(tcl(word) for word in self.reference(net))
        sink = ("PORT", port)
        current = port
        while True:
            driver = self.layout.drivers.get(current)
            if driver is None or driver[0] == "PORT":
                break
            instance, _ = driver
            name = netlist.plain(instance.name)
            loads = self.layout.loads.get(current, [])
            if kind_of(instance.cell) != "buffer" or name in self.old.instances or len(loads) != 1:
                break
            sink = (name, "A")
            current = instance.pins["A"]
        if sink[0] == "PORT":
            self.lines.append(f"eco_port {tcl(port)} {{{reference}}}")
        else:
            self.lines.append(f"eco_connect {tcl(sink[0])} {sink[1]} {{{reference}}}")


def scan_master(cell):
    match = re.match(r"(sky130_fd_sc_hd__\w+)_(\d+)$", cell)
    family = function(cell).replace(LIBRARY, "")
    if family not in SCAN_MASTER:
        raise SystemExit(f"eco1_compare: no scan version of {cell}")
    return f"{LIBRARY}{SCAN_MASTER[family]}_{match.group(2)}"


def main(arguments):
    if len(arguments) != 5:
        print("usage: eco1_compare.py OLD_SYNTH NEW_SYNTH LAYOUT_NETLIST PATCH_TCL REPORT")
        return 2
    old_path, new_path, layout_path, patch_path, report_path = arguments
    directions = netlist.pin_directions()
    functions = cell_functions()
    old = Design(old_path, directions, functions)
    new = Design(new_path, directions, functions)
    layout = Design(layout_path, directions, functions)

    prover = Prover(old, new, os.path.dirname(os.path.abspath(patch_path)), "ends")
    changed, added, dropped, proved = compare(old, new, prover)

    # -----------------------------------------------------------------------
    # Registers and other ends
    # -----------------------------------------------------------------------
    new_registers = sorted(set(new.registers) - set(old.registers))
    removed_registers = sorted(set(old.registers) - set(new.registers))
    kept = sorted(set(old.registers) & set(new.registers))
    swapped = [base for base in kept if function(old.registers[base].cell) != function(new.registers[base].cell)]
    for base in kept:
        name = netlist.plain(old.registers[base].name)
        if name not in layout.instances:
            raise SystemExit(f"eco1_compare: register {name} is not in the layout")

    unsupported = [key for key in added + dropped if key[0] in ("gate", "macro")]
    unsupported += [key for key in changed if key[0] == "gate" and key[2] in CLOCK_PINS]
    unsupported += [key for key in changed if key[0] == "macro" and key[2] in CLOCK_PINS]
    if unsupported:
        raise SystemExit(f"eco1_compare: clock gates or macros changed, which this stage does not handle: {unsupported[:5]}")

    clock_moved = sorted({key[1] for key in changed if key[0] == "register" and key[2] in CLOCK_PINS})
    data_changed = {}
    for key in changed + added:
        if key[0] == "register" and key[2] not in CLOCK_PINS:
            data_changed.setdefault(key[1], set()).add(key[2])
    for base in swapped:
        data_changed.setdefault(base, set()).update(
            pin for pin in new.inputs(new.registers[base]) if pin not in CLOCK_PINS)
    other_ends = [key for key in changed + added if key[0] in ("gate", "macro", "output")]

    # -----------------------------------------------------------------------
    # Patch
    # -----------------------------------------------------------------------
    patch = Patch(old, new, layout, Prover(layout, new, os.path.dirname(os.path.abspath(patch_path)), "reuse"))
    roots = [new.registers[base].pins[pin] for base in data_changed for pin in data_changed[base]]
    roots += [key[1] if key[0] == "output" else new.instances[key[1]].pins[key[2]] for key in other_ends]
    patch.plan_reuse(roots)

    # Registers that a clock leaf can be shared with, by clock
    clock_groups = {}
    for base in kept:
        if base in clock_moved or base in swapped:
            continue
        clock_value = new.value(new.registers[base].pins["CLK"])
        clock_groups.setdefault(clock_value, []).append(netlist.plain(old.registers[base].name))
    group_names = {}

    def clock_group(base):
        clock_value = new.value(new.registers[base].pins["CLK"])
        if clock_value not in clock_groups:
            raise SystemExit(f"eco1_compare: no 1.0 register shares the clock of {base}")
        if clock_value not in group_names:
            group_names[clock_value] = f"clock{len(group_names)}"
            members = " ".join(tcl(name) for name in sorted(clock_groups[clock_value]))
            patch.lines.append(f"eco_clock_group {group_names[clock_value]} {{{members}}}")
        return group_names[clock_value]

    for base in new_registers:
        instance = new.registers[base]
        name = netlist.plain(instance.name)
        q_net = instance.pins.get("Q")
        q_name = netlist.plain(q_net) if q_net else f"{PREFIX}{name}_q"
        if {q_name, "\\" + q_name} & (set(layout.drivers) | set(layout.loads)):
            q_name = f"{PREFIX}{q_name}"
        patch.references[q_net] = ("new", q_name)
        patch.lines.append(f"eco_register_new {tcl(name)} {scan_master(instance.cell)} {clock_group(base)} {tcl(q_name)}")
    for base in swapped:
        name = patch.layout_register(base)
        patch.lines.append(f"eco_register_swap {tcl(name)} {scan_master(new.registers[base].cell)}")
    for base in clock_moved:
        if base in new_registers:
            continue
        patch.lines.append(f"eco_register_clock {tcl(patch.layout_register(base))} {clock_group(base)}")

    for base in sorted(data_changed):
        instance = new.registers[base]
        for pin in sorted(data_changed[base]):
            patch.connect(patch.layout_register(base), pin, instance.pins[pin])
    for key in other_ends:
        if key[0] == "output":
            patch.drive_port(key[1], key[1])
        else:
            instance = new.instances[key[1]]
            patch.connect(key[1], key[2], instance.pins[key[2]])
    for base in removed_registers:
        patch.lines.append(f"eco_register_remove {tcl(patch.layout_register(base))}")

    with open(patch_path, "w") as handle:
        handle.write("# Generated by eco/eco1_compare.py from\n")
        handle.write(f"#   {old_path}\n#   {new_path}\n#   {layout_path}\n")
        handle.write("\n".join(patch.lines) + "\n")

    # -----------------------------------------------------------------------
    # Report
    # -----------------------------------------------------------------------
    ends_changed = sorted(set(data_changed) | set(clock_moved))
    lines = [
        "Cone ends compared: every register input, clock gate and macro input and",
        "output port, registers paired by name without the type suffix. A cone",
        "ends at register, clock gate and macro outputs, input ports and constants.",
        f"Each pair of cones was simulated on {WIDTH} random words, and each pair",
        "found alike was proved equal on a miter by ABC, or else counted as changed.",
        "",
        f"{'registers in 1.0':<32} {len(old.registers):8d}",
        f"{'registers in 1.1':<32} {len(new.registers):8d}",
        f"{'ends proved alike':<32} {proved:8d}",
        f"{'register ends changed':<32} {len(ends_changed):8d}",
        f"{'  of which new registers':<32} {len(new_registers):8d}",
        f"{'  of which master changed':<32} {len(swapped):8d}",
        f"{'  of which clock changed':<32} {len(clock_moved):8d}",
        f"{'registers removed':<32} {len(removed_registers):8d}",
        f"{'outputs changed':<32} {sum(1 for key in other_ends if key[0] == 'output'):8d}",
        f"{'macro inputs changed':<32} {sum(1 for key in other_ends if key[0] == 'macro'):8d}",
        f"{'clock gate inputs changed':<32} {sum(1 for key in other_ends if key[0] == 'gate'):8d}",
        f"{'cells to copy':<32} {patch.cell_count:8d}",
        f"{'1.0 nets reused':<32} {patch.reused:8d}",
        "",
        "kind       end                                                      pins",
    ]
    for base in ends_changed:
        if base in new_registers:
            kind = "new"
        elif base in swapped:
            kind = "master"
        elif base in clock_moved:
            kind = "clock"
        else:
            kind = "cone"
        pins = ",".join(sorted(data_changed.get(base, set()) | ({"CLK"} if base in clock_moved else set())))
        lines.append(f"{kind:<10} {base:<56} {pins}")
    for base in removed_registers:
        lines.append(f"{'removed':<10} {base:<56} -")
    for key in other_ends:
        lines.append(f"{key[0]:<10} {'/'.join(key[1:]):<56} -")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[6:19]))
    print(f"eco1_compare: {len(patch.lines)} patch lines in {patch_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
