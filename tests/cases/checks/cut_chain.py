# ---------------------------------------------------------------------------
# cut_chain.py  Netlist copy with one scan chain cut
# ---------------------------------------------------------------------------
# python3 tests/cases/checks/cut_chain.py IN.v OUT.v

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
import netlist

source, target = sys.argv[1:3]
design = netlist.Netlist(source)

# The scan input of a flip-flop in the middle of the netlist loops back from
# its own output, as before stitching, so its chain ends there.
flops = [instance for instance in design.instances if instance.cell.startswith("sky130_fd_sc_hd__sdf")]
if not flops:
    sys.exit("cut_chain: no scan flip-flops")
victim = flops[len(flops) // 2]
victim.pins["SCD"] = victim.pins["Q"]
design.write(target)
print(f"cut_chain: scan input of {netlist.plain(victim.name)} tied to its own output in {target}")
