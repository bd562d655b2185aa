# ---------------------------------------------------------------------------
# brx_lp.toml  Sign-off configuration of brx, release 2.1
# ---------------------------------------------------------------------------

include = ["signoff/brx.limits.toml", "signoff/brx_shared.toml"]
design = "release/2.1/design.json"

[files]
synth = "build/lp/synth/synth.v"
def = "build/lp/final.def"
gds = "build/lp/final.gds"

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
# Outline, pins and supply entry points of release 2.0
# ---------------------------------------------------------------------------
[frozen]
start = "build/g100/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = """release 2.1 drops in for 2.0 in a chip's floorplan, so its outline, pins and pin order stay as they are"""

# ---------------------------------------------------------------------------
# Goals of the release
# ---------------------------------------------------------------------------
[[goal]]
figure = "period_ns"
max = 10.0

# Standard-cell power of 2.0 at sign-off: power_mw 182.976 less
# macro_power_mw 95.560 gives 87.416 mW on the layout of run 020, and 2.1
# takes at most 85% of that.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 74.30

# 5% under the 807,635 um2 of release 2.0
[[goal]]
figure = "cell_area_um2"
max = 767253
