# ---------------------------------------------------------------------------
# leaf_gate.py  Netlist copies with leaf clock gates added or tied off
# ---------------------------------------------------------------------------
# python3 tests/cases/checks/leaf_gate.py IN.v OUT.v scan_en|tied

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
import check_enables
import netlist

source, target, kind = sys.argv[1:4]
if kind not in ("scan_en", "tied"):
    sys.exit(f"leaf_gate: unknown kind {kind}")
directions = netlist.pin_directions()
design = netlist.Netlist(source)
drivers, loads = design.connectivity(directions)

leaves = [instance for instance in design.instances if check_enables.CLOCK_GATE.match(instance.cell)
          and netlist.plain(instance.name) not in check_enables.REGION_GATES]


# ---------------------------------------------------------------------------
# Leaf gates where the layout has none
# ---------------------------------------------------------------------------
# One gate goes below the RPT gate and one on the ungated branch of
# core_clk, as synthesis names them, each taking up to eight flip-flops of
# one clock net. The flip-flops of the clock control stay, because the
# regional enables must stay on the ungated clock.
def bank_net(region):
    for instance in design.instances:
        if not check_enables.FLOP.match(instance.cell) or netlist.plain(instance.name).startswith("u_clock_control."):
            continue
        net = instance.pins.get("CLK")
        root, gate = check_enables.clock_root(net, drivers)
        if region is None and root == "core_clk" or gate is not None and netlist.plain(gate.name) == region:
            return instance, net
    sys.exit(f"leaf_gate: no flip-flop behind {region or 'the ungated core_clk'}")


def add_leaf(region, number):
    first, clock_net = bank_net(region)
    unit = netlist.plain(first.name).rsplit(".", 1)[0] + "." if "." in netlist.plain(first.name) else ""
    name = f"\\{unit}clockgate$_{number}"
    gated = f"leaf_gate_{number}_gclk"
    design.add_wire(gated)
    bank = [instance for instance, pin in loads[clock_net] if instance != "PORT" and pin == "CLK"
            and check_enables.FLOP.match(instance.cell)][:8]
    for instance in bank:
        instance.pins["CLK"] = gated
    scan_en = design.bits("scan_en")[0]
    leaf = design.add_instance("sky130_fd_sc_hd__sdlclkp_1", name,
                               {"GATE": first.pins.get("Q") or first.pins.get("Q_N"), "SCE": scan_en, "CLK": clock_net, "GCLK": gated})
    print(f"leaf_gate: {netlist.plain(name)} gates {len(bank)} flip-flops of {netlist.plain(clock_net)}")
    return leaf


if not leaves:
    leaves = [add_leaf("u_clock_control.u_gate_rpt.u_cell", 9001), add_leaf(None, 9002)]

# ---------------------------------------------------------------------------
# Test enable tied off
# ---------------------------------------------------------------------------
if kind == "tied":
    leaf = leaves[0]
    design.add_wire("leaf_gate_tie_lo")
    design.add_instance("sky130_fd_sc_hd__conb_1", "leaf_gate_tie", {"HI": None, "LO": "leaf_gate_tie_lo"})
    leaf.pins["SCE"] = "leaf_gate_tie_lo"
    print(f"leaf_gate: test enable of {netlist.plain(leaf.name)} tied low")
design.write(target)
