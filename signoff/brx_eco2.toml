# ---------------------------------------------------------------------------
# brx_eco2.toml  Sign-off configuration of brx, release 2.2 (ECO 2)
# ---------------------------------------------------------------------------

include = ["signoff/brx.limits.toml", "signoff/brx_shared.toml"]
design = "build/eco2/src/design.json"

[files]
synth = "build/eco2/synth/synth.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/brx_g100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_g100_shift.sdc"]

# ---------------------------------------------------------------------------
# Crossing of the core reset into the register port
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from = ["u_clock_control.u_core_reset_sync.sync_stage2"]
to = ["u_register_bank.u_port.u_core_ready_sync.sync_stage1", "u_register_bank.u_port.u_core_ready_sync.sync_stage2"]
modes = ["func"]
reason = """the synchronized core reset also clears the register port's core-ready synchronizer, so that no answer is acknowledged while the core is in reset; it is released on core_clk while core_running, the synchronizer's input, is still low, so both stages leave reset at 0 whatever the reg_clk phase (assertion core_ready_release in the testbench runs)"""

# ---------------------------------------------------------------------------
# Metal-only change on the 2.1 layout
# ---------------------------------------------------------------------------
[frozen]
start = "build/lp/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]
reason = """release 2.2 is a metal-only change: the spare cells placed since 1.1 carry the new logic, so every cell, fill included, stays as 2.1 placed it, and only the changed nets are routed again, on met1 to met3, with every other net's wiring, the clock tree and the upper masks held"""

# ---------------------------------------------------------------------------
# Goals of the release
# ---------------------------------------------------------------------------
[[goal]]
figure = "period_ns"
max = 10.0

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 74.30

# Cell area of release 2.1 at sign-off (run 032)
[[goal]]
figure = "cell_area_um2"
max = 755550

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The changed nets of the patch: 192 new nets, the nets it taps and those
# it takes pins from (run 035)
[[goal]]
figure = "nets_rerouted"
max = 345
