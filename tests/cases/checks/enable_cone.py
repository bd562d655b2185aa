# ---------------------------------------------------------------------------
# enable_cone.py  Netlist copies with a longer or wider enable cone
# ---------------------------------------------------------------------------
# python3 tests/cases/checks/enable_cone.py IN.v OUT.v gates|flop

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
import netlist

source, target, kind = sys.argv[1:4]
design = netlist.Netlist(source)
gate = design.by_name.get("\\u_clock_control.u_gate_rpt.u_cell")
if gate is None:
    sys.exit("enable_cone: no clock gate u_clock_control.u_gate_rpt.u_cell")
enable = gate.pins["GATE"]

if kind == "gates":
    # Four buffers in a row between the enable flip-flop and the gate
    net = enable
    for index in range(4):
        name = f"enable_cone_buffer_{index}"
        design.add_wire(f"{name}_x")
        design.add_instance("sky130_fd_sc_hd__buf_1", name, {"A": net, "X": f"{name}_x"})
        net = f"{name}_x"
    gate.pins["GATE"] = net
    print(f"enable_cone: four buffers inserted before {netlist.plain(gate.name)}/GATE in {target}")
elif kind == "flop":
    # A second flip-flop joins the enable through an AND gate
    other = design.by_name.get("\\u_clock_control.dec_enable_q$_DFF_PP1_")
    if other is None:
        sys.exit("enable_cone: no flip-flop u_clock_control.dec_enable_q")
    design.add_wire("enable_cone_and_x")
    design.add_instance("sky130_fd_sc_hd__and2_1", "enable_cone_and",
                        {"A": enable, "B": other.pins["Q"], "X": "enable_cone_and_x"})
    gate.pins["GATE"] = "enable_cone_and_x"
    print(f"enable_cone: {netlist.plain(gate.name)}/GATE also depends on {netlist.plain(other.name)} in {target}")
else:
    sys.exit(f"enable_cone: unknown kind {kind}")
design.write(target)
