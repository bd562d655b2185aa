# ---------------------------------------------------------------------------
# brx_r24.toml  Sign-off configuration of brx, release 2.4 (ECO 3)
# ---------------------------------------------------------------------------

include = ["signoff/brx.limits.toml", "signoff/brx_shared.toml"]
design = "build/r24/src/design.json"

[files]
synth = "build/r24/synth/synth.v"
def = "build/r24/final.def"
gds = "build/r24/final.gds"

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
# Core reset into the register port
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from = ["u_clock_control.u_core_reset_sync.sync_stage2"]
to = ["u_clock_control.u_handshake_reset_sync.sync_stage1", "u_clock_control.u_handshake_reset_sync.sync_stage2"]
modes = ["func"]
reason = """the synchronized core reset, ANDed with the synchronized register reset, reaches the reg_clk side only through the register port's own reset synchronizer, whose output clears the core-ready synchronizer, request_level, reg_ack and reg_rdata: at the assertion these registers are cleared directly, so no register of the port samples a changing input (the port's launch fields have no reset and are loaded again by the launch that sets request_level), and the release comes two reg_clk edges after both resets have risen (assertion handshake_release in the testbench runs)"""

# ---------------------------------------------------------------------------
# Outline, pins and clock tree of 2.3
# ---------------------------------------------------------------------------
# ECO 3 changes data cones on the routed database of 2.3, so the outline,
# the pins and the clock tree stay as 2.3 has them.
[frozen]
start = "build/r23/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = """release 2.4 drops in for 2.3 in a chip's floorplan and its ECO changes no clock cell, so its outline, pins, pin order and clock tree stay as those of 2.3, whose own check held the pins to every release since 1.0"""

# ---------------------------------------------------------------------------
# Goals of the release, those of 2.1
# ---------------------------------------------------------------------------
[[goal]]
figure = "period_ns"
max = 10.0

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 74.30

[[goal]]
figure = "cell_area_um2"
max = 767253
