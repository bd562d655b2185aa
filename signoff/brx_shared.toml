# ---------------------------------------------------------------------------
# brx_shared.toml  Supplies, SRAM, scan and crossings of brx
# ---------------------------------------------------------------------------

# Shared by the sign-off of every release. The outline, the supply entry
# points on the core edges and the SRAM are the same in each.

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
# Written by flow/power_sources.tcl from the final database: both ends of
# every met5 strap, on the west and east core edges. Run it again when the
# die changes.
[power]
sources.VDD = [
    ["met5", 10.62, 38.08],
    ["met5", 10.62, 65.28],
    ["met5", 10.62, 92.48],
    ["met5", 10.62, 119.68],
    ["met5", 10.62, 146.88],
    ["met5", 10.62, 174.08],
    ["met5", 10.62, 201.28],
    ["met5", 10.62, 228.48],
    ["met5", 10.62, 255.68],
    ["met5", 10.62, 282.88],
    ["met5", 10.62, 310.08],
    ["met5", 10.62, 337.28],
    ["met5", 10.62, 364.48],
    ["met5", 10.62, 391.68],
    ["met5", 10.62, 418.88],
    ["met5", 10.62, 446.08],
    ["met5", 10.62, 473.28],
    ["met5", 10.62, 500.48],
    ["met5", 10.62, 527.68],
    ["met5", 10.62, 554.88],
    ["met5", 10.62, 582.08],
    ["met5", 10.62, 609.28],
    ["met5", 10.62, 636.48],
    ["met5", 10.62, 663.68],
    ["met5", 10.62, 690.88],
    ["met5", 10.62, 718.08],
    ["met5", 10.62, 745.28],
    ["met5", 10.62, 772.48],
    ["met5", 10.62, 799.68],
    ["met5", 10.62, 826.88],
    ["met5", 10.62, 854.08],
    ["met5", 10.62, 881.28],
    ["met5", 10.62, 908.48],
    ["met5", 10.62, 935.68],
    ["met5", 10.62, 962.88],
    ["met5", 10.62, 990.08],
    ["met5", 10.62, 1017.28],
    ["met5", 10.62, 1044.48],
    ["met5", 10.62, 1071.68],
    ["met5", 10.62, 1098.88],
    ["met5", 10.62, 1126.08],
    ["met5", 10.62, 1153.28],
    ["met5", 10.62, 1180.48],
    ["met5", 10.62, 1207.68],
    ["met5", 10.62, 1234.88],
    ["met5", 10.62, 1262.08],
    ["met5", 10.62, 1289.28],
    ["met5", 10.62, 1316.48],
    ["met5", 10.62, 1343.68],
    ["met5", 10.62, 1370.88],
    ["met5", 10.62, 1398.08],
    ["met5", 10.62, 1425.28],
    ["met5", 10.62, 1452.48],
    ["met5", 10.62, 1479.68],
    ["met5", 10.62, 1506.88],
    ["met5", 10.62, 1534.08],
    ["met5", 10.62, 1561.28],
    ["met5", 10.62, 1588.48],
    ["met5", 10.62, 1615.68],
    ["met5", 10.62, 1642.88],
    ["met5", 10.62, 1670.08],
    ["met5", 10.62, 1697.28],
    ["met5", 10.62, 1724.48],
    ["met5", 10.62, 1751.68],
    ["met5", 10.62, 1778.88],
    ["met5", 10.62, 1806.08],
    ["met5", 10.62, 1833.28],
    ["met5", 10.62, 1860.48],
    ["met5", 3745.28, 38.08],
    ["met5", 3745.28, 65.28],
    ["met5", 3745.28, 92.48],
    ["met5", 3745.28, 119.68],
    ["met5", 3745.28, 146.88],
    ["met5", 3745.28, 174.08],
    ["met5", 3745.28, 201.28],
    ["met5", 3745.28, 228.48],
    ["met5", 3745.28, 255.68],
    ["met5", 3745.28, 282.88],
    ["met5", 3745.28, 310.08],
    ["met5", 3745.28, 337.28],
    ["met5", 3745.28, 364.48],
    ["met5", 3745.28, 391.68],
    ["met5", 3745.28, 418.88],
    ["met5", 3745.28, 446.08],
    ["met5", 3745.28, 473.28],
    ["met5", 3745.28, 500.48],
    ["met5", 3745.28, 527.68],
    ["met5", 3745.28, 554.88],
    ["met5", 3745.28, 582.08],
    ["met5", 3745.28, 609.28],
    ["met5", 3745.28, 636.48],
    ["met5", 3745.28, 663.68],
    ["met5", 3745.28, 690.88],
    ["met5", 3745.28, 718.08],
    ["met5", 3745.28, 745.28],
    ["met5", 3745.28, 772.48],
    ["met5", 3745.28, 799.68],
    ["met5", 3745.28, 826.88],
    ["met5", 3745.28, 854.08],
    ["met5", 3745.28, 881.28],
    ["met5", 3745.28, 908.48],
    ["met5", 3745.28, 935.68],
    ["met5", 3745.28, 962.88],
    ["met5", 3745.28, 990.08],
    ["met5", 3745.28, 1017.28],
    ["met5", 3745.28, 1044.48],
    ["met5", 3745.28, 1071.68],
    ["met5", 3745.28, 1098.88],
    ["met5", 3745.28, 1126.08],
    ["met5", 3745.28, 1153.28],
    ["met5", 3745.28, 1180.48],
    ["met5", 3745.28, 1207.68],
    ["met5", 3745.28, 1234.88],
    ["met5", 3745.28, 1262.08],
    ["met5", 3745.28, 1289.28],
    ["met5", 3745.28, 1316.48],
    ["met5", 3745.28, 1343.68],
    ["met5", 3745.28, 1370.88],
    ["met5", 3745.28, 1398.08],
    ["met5", 3745.28, 1425.28],
    ["met5", 3745.28, 1452.48],
    ["met5", 3745.28, 1479.68],
    ["met5", 3745.28, 1506.88],
    ["met5", 3745.28, 1534.08],
    ["met5", 3745.28, 1561.28],
    ["met5", 3745.28, 1588.48],
    ["met5", 3745.28, 1615.68],
    ["met5", 3745.28, 1642.88],
    ["met5", 3745.28, 1670.08],
    ["met5", 3745.28, 1697.28],
    ["met5", 3745.28, 1724.48],
    ["met5", 3745.28, 1751.68],
    ["met5", 3745.28, 1778.88],
    ["met5", 3745.28, 1806.08],
    ["met5", 3745.28, 1833.28],
    ["met5", 3745.28, 1860.48],
]
sources.VSS = [
    ["met5", 10.62, 24.48],
    ["met5", 10.62, 51.68],
    ["met5", 10.62, 78.88],
    ["met5", 10.62, 106.08],
    ["met5", 10.62, 133.28],
    ["met5", 10.62, 160.48],
    ["met5", 10.62, 187.68],
    ["met5", 10.62, 214.88],
    ["met5", 10.62, 242.08],
    ["met5", 10.62, 269.28],
    ["met5", 10.62, 296.48],
    ["met5", 10.62, 323.68],
    ["met5", 10.62, 350.88],
    ["met5", 10.62, 378.08],
    ["met5", 10.62, 405.28],
    ["met5", 10.62, 432.48],
    ["met5", 10.62, 459.68],
    ["met5", 10.62, 486.88],
    ["met5", 10.62, 514.08],
    ["met5", 10.62, 541.28],
    ["met5", 10.62, 568.48],
    ["met5", 10.62, 595.68],
    ["met5", 10.62, 622.88],
    ["met5", 10.62, 650.08],
    ["met5", 10.62, 677.28],
    ["met5", 10.62, 704.48],
    ["met5", 10.62, 731.68],
    ["met5", 10.62, 758.88],
    ["met5", 10.62, 786.08],
    ["met5", 10.62, 813.28],
    ["met5", 10.62, 840.48],
    ["met5", 10.62, 867.68],
    ["met5", 10.62, 894.88],
    ["met5", 10.62, 922.08],
    ["met5", 10.62, 949.28],
    ["met5", 10.62, 976.48],
    ["met5", 10.62, 1003.68],
    ["met5", 10.62, 1030.88],
    ["met5", 10.62, 1058.08],
    ["met5", 10.62, 1085.28],
    ["met5", 10.62, 1112.48],
    ["met5", 10.62, 1139.68],
    ["met5", 10.62, 1166.88],
    ["met5", 10.62, 1194.08],
    ["met5", 10.62, 1221.28],
    ["met5", 10.62, 1248.48],
    ["met5", 10.62, 1275.68],
    ["met5", 10.62, 1302.88],
    ["met5", 10.62, 1330.08],
    ["met5", 10.62, 1357.28],
    ["met5", 10.62, 1384.48],
    ["met5", 10.62, 1411.68],
    ["met5", 10.62, 1438.88],
    ["met5", 10.62, 1466.08],
    ["met5", 10.62, 1493.28],
    ["met5", 10.62, 1520.48],
    ["met5", 10.62, 1547.68],
    ["met5", 10.62, 1574.88],
    ["met5", 10.62, 1602.08],
    ["met5", 10.62, 1629.28],
    ["met5", 10.62, 1656.48],
    ["met5", 10.62, 1683.68],
    ["met5", 10.62, 1710.88],
    ["met5", 10.62, 1738.08],
    ["met5", 10.62, 1765.28],
    ["met5", 10.62, 1792.48],
    ["met5", 10.62, 1819.68],
    ["met5", 10.62, 1846.88],
    ["met5", 10.62, 1874.08],
    ["met5", 3745.28, 24.48],
    ["met5", 3745.28, 51.68],
    ["met5", 3745.28, 78.88],
    ["met5", 3745.28, 106.08],
    ["met5", 3745.28, 133.28],
    ["met5", 3745.28, 160.48],
    ["met5", 3745.28, 187.68],
    ["met5", 3745.28, 214.88],
    ["met5", 3745.28, 242.08],
    ["met5", 3745.28, 269.28],
    ["met5", 3745.28, 296.48],
    ["met5", 3745.28, 323.68],
    ["met5", 3745.28, 350.88],
    ["met5", 3745.28, 378.08],
    ["met5", 3745.28, 405.28],
    ["met5", 3745.28, 432.48],
    ["met5", 3745.28, 459.68],
    ["met5", 3745.28, 486.88],
    ["met5", 3745.28, 514.08],
    ["met5", 3745.28, 541.28],
    ["met5", 3745.28, 568.48],
    ["met5", 3745.28, 595.68],
    ["met5", 3745.28, 622.88],
    ["met5", 3745.28, 650.08],
    ["met5", 3745.28, 677.28],
    ["met5", 3745.28, 704.48],
    ["met5", 3745.28, 731.68],
    ["met5", 3745.28, 758.88],
    ["met5", 3745.28, 786.08],
    ["met5", 3745.28, 813.28],
    ["met5", 3745.28, 840.48],
    ["met5", 3745.28, 867.68],
    ["met5", 3745.28, 894.88],
    ["met5", 3745.28, 922.08],
    ["met5", 3745.28, 949.28],
    ["met5", 3745.28, 976.48],
    ["met5", 3745.28, 1003.68],
    ["met5", 3745.28, 1030.88],
    ["met5", 3745.28, 1058.08],
    ["met5", 3745.28, 1085.28],
    ["met5", 3745.28, 1112.48],
    ["met5", 3745.28, 1139.68],
    ["met5", 3745.28, 1166.88],
    ["met5", 3745.28, 1194.08],
    ["met5", 3745.28, 1221.28],
    ["met5", 3745.28, 1248.48],
    ["met5", 3745.28, 1275.68],
    ["met5", 3745.28, 1302.88],
    ["met5", 3745.28, 1330.08],
    ["met5", 3745.28, 1357.28],
    ["met5", 3745.28, 1384.48],
    ["met5", 3745.28, 1411.68],
    ["met5", 3745.28, 1438.88],
    ["met5", 3745.28, 1466.08],
    ["met5", 3745.28, 1493.28],
    ["met5", 3745.28, 1520.48],
    ["met5", 3745.28, 1547.68],
    ["met5", 3745.28, 1574.88],
    ["met5", 3745.28, 1602.08],
    ["met5", 3745.28, 1629.28],
    ["met5", 3745.28, 1656.48],
    ["met5", 3745.28, 1683.68],
    ["met5", 3745.28, 1710.88],
    ["met5", 3745.28, 1738.08],
    ["met5", 3745.28, 1765.28],
    ["met5", 3745.28, 1792.48],
    ["met5", 3745.28, 1819.68],
    ["met5", 3745.28, 1846.88],
    ["met5", 3745.28, 1874.08],
]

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

[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_fifo.write_gray", "g_port[*].u_fifo.read_gray"]
reason = "lane FIFO pointers are Gray-coded and cross through two-stage synchronizers, one bit change per step"

[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_fifo.read_held", "g_port[*].u_fifo.write_cleared", "g_port[*].u_fifo.flush_request"]
reason = "levels of the lane FIFO hold handshake, each held until the other side answers through its own synchronizer. flush_request also reaches the clock control as lane_flush_req"

[[crossing]]
scheme = "qualified"
from = ["g_port[*].u_fifo.memory"]
to = ["g_port[*].u_buffer.word"]
reason = "lane FIFO words are written on rx_clk and read on core_clk only behind the synchronized write pointer, so a word is stable when it is read"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.g_lane[*].busy_q", "u_clock_control.port_enable_q"]
reason = "a lane's busy state opens its port region, and a port region's enable holds its lane clock open; both are levels that cross through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bank.u_port.request_level", "u_register_bank.seen_q", "u_register_bank.answered_q"]
reason = "four-phase register handshake: the request level crosses to core_clk, the seen and answered levels cross back to reg_clk as a pair"

[[crossing]]
scheme = "reset"
from = ["u_register_bank.core_running"]
reason = "core_running rises one cycle after the core reset is released and tells the reg_clk side, through its own synchronizer, that the core is out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_register_bank.u_port.request_addr", "u_register_bank.u_port.request_write", "u_register_bank.u_port.request_wdata"]
to = ["u_register_bank.access_addr", "u_register_bank.access_write", "u_register_bank.access_wdata"]
reason = "the request fields are held on reg_clk while the request level is high and taken on core_clk only after its synchronized copy rises"

[[crossing]]
scheme = "qualified"
from = ["u_register_bank.access_rdata"]
to = ["u_register_bank.u_port.reg_rdata"]
reason = "read data is held on core_clk while answered is high and taken on reg_clk only after the synchronized answer rises"
