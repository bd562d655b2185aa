# ---------------------------------------------------------------------------
# brx_eco1.toml  Sign-off configuration of brx, release 1.1 (ECO 1)
# ---------------------------------------------------------------------------

include = ["signoff/brx.limits.toml", "signoff/brx_common.toml"]
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/synth/synth.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

# ---------------------------------------------------------------------------
# Frozen against the 1.0 layout
# ---------------------------------------------------------------------------
[frozen]
start = "build/brx/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
