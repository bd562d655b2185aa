# ---------------------------------------------------------------------------
# power_report.tcl  Power of brx from one activity window
# ---------------------------------------------------------------------------
# Run by the layout tool with POWER_NETLIST, POWER_ACTIVITY, POWER_SCOPE and
# POWER_OUT set, and POWER_SPEF where extracted parasitics exist.

set kit $::env(PDK_ROOT)/sky130A/libs.ref

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_verilog $::env(POWER_NETLIST)
link_design brx
read_sdc constraints/brx_func.sdc

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "power_report: parasitics from $::env(POWER_SPEF)"
} else {
    puts "power_report: no parasitics, pin loads only"
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation
report_power -format json > $::env(POWER_OUT)
