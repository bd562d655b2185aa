# ---------------------------------------------------------------------------
# brx.toml  Sign-off configuration of brx
# ---------------------------------------------------------------------------

include = "signoff/brx.limits.toml"
design = "design.json"

[files]
synth = "build/brx/synth/synth.v"
def = "build/brx/final.def"
gds = "build/brx/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/brx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_shift.sdc"]

# ---------------------------------------------------------------------------
# SRAM
# ---------------------------------------------------------------------------
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/brx/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM view limits address and mask pins to 0.04 ns, which no cell meets; they are held to the design's set_max_transition and driven from within about 20 um"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the launching clock's bit where a scan chain changes clock"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from = ["rx0_sd", "rx1_sd", "rx2_sd", "rx3_sd"]
reason = "signal detect wakes the core from the SerDes, asynchronous to core_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx0_rst_n", "rx1_rst_n", "rx2_rst_n", "rx3_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx0_rst_n", "rx1_rst_n", "rx2_rst_n", "rx3_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift, scan_mode makes each synchronized reset follow its pin, so shift data never resets a flip-flop"
