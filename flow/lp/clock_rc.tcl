# ---------------------------------------------------------------------------
# clock_rc.tcl  Clock wire figures of release 2.1 for estimates
# ---------------------------------------------------------------------------
# Sourced after the platform's setRC.tcl by the tree step (flow/lp/
# clock_trunk.tcl), by the tree-step reading (flow/lp/clock_levels.tcl) and by
# the placed case of the clock report (scripts/clock_report.tcl, through
# CLOCK_WIRE_FIGURES), so that the tree is balanced and judged on the wire
# that routing and the slow corner's extraction give it. The platform's file
# stays as it is: releases 1.0, 1.1 and 2.0 read it.
#
# The estimate prices clock nets above the registers by the layers that they
# route on, met3 and met4 (the figures of set_wire_rc -clock are not used for
# them), so the figures are those layers'. They come from run 028: on the
# tree of run 024, the kit's max rules at ss_100C_1v60 gave the routed clock
# nets 11 to 13% more capacitance than the estimate at the median (vias and
# pin access included) and about 1.8 times the resistance per um. With the
# platform's met3 and met4 figures scaled by 1.11 (capacitance) and 1.8
# (resistance), the estimate of that tree reads every core_clk register's
# arrival 0.003 ns early on the mean against the routed and extracted tree
# (1st to 99th percentile -0.108 to +0.085 ns); with the platform's figures
# it read 0.131 ns early. scripts/clock_calibrate.tcl makes that comparison.
# Bank nets (leaf gate to registers) are priced as signal nets and keep the
# platform's figures: routing added 0.007 ns to them on the latest 1% of
# paths.

set clock_c_scale 1.11
set clock_r_scale 1.8
set platform_rc [open $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl r]
set platform_lines [read $platform_rc]
close $platform_rc
foreach layer {met3 met4} {
    if {![regexp -line "^set_layer_rc -layer $layer -capacitance (\\S+) -resistance (\\S+)\\s*\$" $platform_lines - c r]} {
        error "clock_rc: no $layer figures in the platform's setRC.tcl"
    }
    set_layer_rc -layer $layer -capacitance [expr {$c * $clock_c_scale}] -resistance [expr {$r * $clock_r_scale}]
    puts "clock_rc: $layer clock wire figures [format %.4g [expr {$c * $clock_c_scale}]] pF/um, [format %.4g [expr {$r * $clock_r_scale}]] kohm/um"
}
