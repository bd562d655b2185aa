# ---------------------------------------------------------------------------
# tied_gate_enable.py  Netlist copy with one leaf clock gate's SCE tied low
# ---------------------------------------------------------------------------
# python3 tests/cases/checks/tied_gate_enable.py IN.v OUT.v

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
import netlist

source, target = sys.argv[1:3]
design = netlist.Netlist(source)
drivers, loads = design.connectivity(netlist.pin_directions())

def clocked_flops(net):
    """Scan flip-flops on a gated clock, through the buffers of its tree."""
    flops = []
    nets = [net]
    while nets:
        for load, pin in loads.get(nets.pop(), []):
            if load == "PORT":
                continue
            if pin == "CLK" and "__sdf" in load.cell:
                flops.append(load)
            elif netlist.inversion(load.cell) is not None:
                nets.extend(load.pins[output] for output in ("X", "Y") if load.pins.get(output))
    return flops


# The first clock gate that synthesis inferred gets its test enable from a
# tie cell, as synthesis leaves it, so in shift its flip-flops are clocked
# only where the functional enable happens to be high. The regional and lane
# gates of the clock control take scan_en from the RTL and are passed over.
for instance in design.instances:
    if not instance.cell.startswith("sky130_fd_sc_hd__sdlclkp"):
        continue
    if netlist.plain(instance.name).startswith("u_clock_control."):
        continue
    flops = clocked_flops(instance.pins.get("GCLK"))
    if not flops:
        continue
    tie = "tied_gate_sce"
    design.add_wire(tie)
    design.add_instance("sky130_fd_sc_hd__conb_1", "tied_gate_sce_cell", {"HI": None, "LO": tie})
    instance.pins["SCE"] = tie
    design.write(target)
    print(f"tied_gate_enable: SCE of {netlist.plain(instance.name)}, which clocks {len(flops)} scan flip-flops,"
          f" tied low in {target}")
    sys.exit(0)
sys.exit("tied_gate_enable: no inferred clock gate clocks a scan flip-flop")
