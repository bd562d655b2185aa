# ---------------------------------------------------------------------------
# changed_gate.py  Netlist copy with one NAND2 turned into a NOR2
# ---------------------------------------------------------------------------
# python3 tests/cases/checks/changed_gate.py IN.v OUT.v [FLOP_PREFIX]

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
import netlist

source, target = sys.argv[1:3]
flop_prefix = sys.argv[3] if len(sys.argv) > 3 else ""
design = netlist.Netlist(source)
drivers, loads = design.connectivity(netlist.pin_directions())

# The first NAND2 that feeds a flip-flop's data pin, so the change is seen
# at the next clock edge. A prefix limits the flip-flops to one unit.
for instance in design.instances:
    if instance.cell != "sky130_fd_sc_hd__nand2_1":
        continue
    output = instance.pins.get("Y")
    if any(pin == "D" and load != "PORT" and "__sdf" in load.cell
           and netlist.plain(load.name).startswith(flop_prefix) for load, pin in loads.get(output, [])):
        instance.cell = "sky130_fd_sc_hd__nor2_1"
        design.write(target)
        print(f"changed_gate: {netlist.plain(instance.name)} is now a NOR2 in {target}")
        sys.exit(0)
sys.exit(f"changed_gate: no NAND2 feeds a flip-flop named {flop_prefix}*")
