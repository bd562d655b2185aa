# ---------------------------------------------------------------------------
# eco1_timing.tcl  Timing of one mode on extracted wires
# ---------------------------------------------------------------------------

set mode      $::env(ECO1_MODE)
set label     $::env(ECO1_LABEL)
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set work_dir  $::env(ECO1_WORK)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ECO1_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# ---------------------------------------------------------------------------
# Extraction by corner and constraints
# ---------------------------------------------------------------------------
# Slow timing takes the kit's maximum rules and fast timing its minimum
# rules, as sign-off does. The parasitics are read again after the
# constraints, whose port loads would otherwise be timed without them.
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $work_dir/${label}_$corner.spef
    read_spef -corner $corner $work_dir/${label}_$corner.spef
}
set ::clock_tree_built 1
source constraints/brx_$mode.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $work_dir/${label}_$corner.spef
}

# ---------------------------------------------------------------------------
# Figures and the worst paths
# ---------------------------------------------------------------------------
# Slews and loads are judged with scan_en and scan_mode free, as the flow
# repairs them.
unset_case_analysis [get_ports {scan_en scan_mode}]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports {scan_en scan_mode}]

set channel [open $::env(ECO1_TIMING_OUT) w]
puts $channel [format "%-6s %-7s setup %8.3f ns  tns %9.3f ns  hold %8.3f ns  slew %d  cap %d" $mode $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $slews $loads]
# The three worst ends over all path groups, in report_checks' own lines
foreach {delay corner} {max slow min fast} {
    with_output_to_variable paths {
        report_checks -path_delay $delay -corner $corner -group_path_count 3 -format end -digits 3
    }
    set ends {}
    foreach line [split $paths \n] {
        if {[regexp {(-?\d+\.\d+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            lappend ends [list $slack [string trim $line]]
        }
    }
    puts $channel "$mode $label, [expr {$delay eq "max" ? "setup" : "hold"}] at $corner (endpoint, required, actual, slack):"
    foreach entry [lrange [lsort -real -index 0 $ends] 0 2] {
        puts $channel "  [lindex $entry 1]"
    }
}
close $channel
