# ---------------------------------------------------------------------------
# clock_calibrate.tcl  Clock wire figures against the routed extraction
# ---------------------------------------------------------------------------
# Run by the layout tool with
#   CAL_DB      the tree step's database (4_cts.odb) of a layout
#   CAL_SDC     constraints for it (the table's .sdc from scripts/clock_pins.tcl)
#   CAL_ROUTED  scripts/clock_pins.tcl's table of the same tree routed and
#               extracted with the kit's max rules at ss_100C_1v60
#   CAL_C, CAL_R  lists of factors on the platform's met3 and met4 figures
#   CAL_OUT     table to write
# For each pair of factors, the tree step is estimated on the scaled
# figures and every core_clk register's arrival compared with the routed
# one: mean, 1st and 99th percentile of the difference (estimate less
# routed, ns), and the latest arrival of each reading. flow/lp/clock_rc.tcl
# takes the pair whose mean is nearest zero.

set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(CAL_DB)
read_sdc $::env(CAL_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# Register clock pins (role sink) of the routed table, with their arrival at
# the edge that a rising clock at the port gives there; the sinks all take
# a rising edge, which the table's rise column holds.
set pins {}
set routed {}
set channel [open $::env(CAL_ROUTED) r]
gets $channel title
if {![string match "# core_clk network*parasitics max*" $title]} {
    error "clock_calibrate: $::env(CAL_ROUTED) is no routed clock_pins table with the max rules"
}
gets $channel header
set columns [split $header \t]
set role_col [lsearch $columns role]
set pin_col  [lsearch $columns pin]
set rise_col [lsearch $columns rise_ns]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields $role_col] ne "sink"} continue
    set pin [get_pins -quiet [lindex $fields $pin_col]]
    if {$pin eq ""} {
        error "clock_calibrate: no pin [lindex $fields $pin_col] in the tree step's database"
    }
    lappend pins $pin
    lappend routed [lindex $fields $rise_col]
}
close $channel
if {![llength $pins]} { error "clock_calibrate: no register in $::env(CAL_ROUTED)" }

set platform $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set channel [open $platform r]
set platform_lines [read $channel]
close $channel
foreach layer {met3 met4} {
    if {![regexp -line "^set_layer_rc -layer $layer -capacitance (\\S+) -resistance (\\S+)\\s*\$" $platform_lines - c r]} {
        error "clock_calibrate: no $layer figures in the platform's setRC.tcl"
    }
    dict set figures $layer [list $c $r]
}

set out [open $::env(CAL_OUT) w]
puts $out [join {c_factor r_factor mean_ns p01_ns p99_ns latest_estimate_ns latest_routed_ns} \t]
set latest_routed [tcl::mathfunc::max {*}$routed]
foreach c_factor $::env(CAL_C) {
    foreach r_factor $::env(CAL_R) {
        source $platform
        dict for {layer cr} $figures {
            lassign $cr c r
            set_layer_rc -layer $layer -capacitance [expr {$c * $c_factor}] -resistance [expr {$r * $r_factor}]
        }
        estimate_parasitics -placement
        set differences {}
        set latest 0.0
        foreach pin $pins value $routed {
            set estimate [get_property $pin arrival_max_rise]
            lappend differences [expr {$estimate - $value}]
            set latest [expr {max($latest, $estimate)}]
        }
        set differences [lsort -real $differences]
        set n [llength $differences]
        set mean [expr {[tcl::mathop::+ {*}$differences] / $n}]
        puts $out [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f" $c_factor $r_factor $mean \
            [lindex $differences [expr {int($n * 0.01)}]] [lindex $differences [expr {int($n * 0.99)}]] $latest $latest_routed]
    }
}
close $out
puts "clock_calibrate: [llength $pins] registers, written to $::env(CAL_OUT)"
