# ---------------------------------------------------------------------------
# brx.toml  Sign-off configuration of brx, release 1.0
# ---------------------------------------------------------------------------

include = ["signoff/brx.limits.toml", "signoff/brx_common.toml"]
design = "release/1.0/design.json"

[files]
synth = "build/brx/synth/synth.v"
def = "build/brx/final.def"
gds = "build/brx/final.gds"
