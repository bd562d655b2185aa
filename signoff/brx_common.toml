# ---------------------------------------------------------------------------
# brx_common.toml  Modes of releases 1.0 and 1.1
# ---------------------------------------------------------------------------

include = ["signoff/brx_shared.toml"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/brx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_shift.sdc"]
