# ---------------------------------------------------------------------------
# brx_g100.toml  Sign-off configuration of brx, 100 MHz grade (release 2.0)
# ---------------------------------------------------------------------------

include = ["signoff/brx.limits.toml", "signoff/brx_shared.toml"]
design = "release/2.0/design.json"

[files]
synth = "build/g100/synth/synth.v"
def = "build/g100/final.def"
gds = "build/g100/final.gds"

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
# Outline, pins and supply entry points of release 1.1
# ---------------------------------------------------------------------------
[frozen]
start = "build/eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = """the grade replaces 1.1 in a chip's floorplan, so its outline, pins and pin order stay as they are"""

# ---------------------------------------------------------------------------
# Goals of the grade
# ---------------------------------------------------------------------------
[[goal]]
figure = "period_ns"
max = 10.0
