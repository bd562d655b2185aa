# ---------------------------------------------------------------------------
# eco2_timing.tcl  Timing of one mode on extracted wires, from a DEF
# ---------------------------------------------------------------------------

set mode      $::env(ECO2_MODE)
set label     $::env(ECO2_LABEL)
set work_dir  $::env(ECO2_WORK)
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane

define_corners slow fast
foreach library $::env(ECO2_SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(ECO2_FAST_LIBS) {
    read_liberty -corner fast $library
}
foreach lef $::env(ECO2_LEFS) {
    read_lef $lef
}
read_def $::env(ECO2_DEF)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# ---------------------------------------------------------------------------
# Extraction by corner and constraints
# ---------------------------------------------------------------------------
# Slow timing takes the kit's maximum rules and fast timing its minimum
# rules, as sign-off does. The functional session extracts, and the shift
# session reads its files again.
foreach {corner rules} {slow max fast min} {
    set spef $work_dir/${label}_$corner.spef
    if {$mode eq "func" || ![file exists $spef]} {
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $spef
    }
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(ECO2_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $work_dir/${label}_$corner.spef
}

# ---------------------------------------------------------------------------
# Whole design
# ---------------------------------------------------------------------------
# Slews and loads are judged with scan_en and scan_mode free, as the flow
# repairs them.
unset_case_analysis [get_ports {scan_en scan_mode}]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]

report_check_types -max_slew -max_capacitance -violators > $work_dir/${label}_${mode}_limits.rpt

# Driver, edge, wire, load and pin span of each changed net; the edge is
# the worst of both corners, which is the slow one's
set names [split [string trim [read [open $::env(ECO2_NETS)]]] \n]
set block [ord::get_db_block]
set slow [sta::find_corner slow]
set drives {}
foreach name $names {
    set db_net [$block findNet $name]
    if {$db_net eq "NULL"} {
        continue
    }
    set net [sta::find_net [$db_net getName]]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    set length [expr {[$db_net getWire] eq "NULL" ? 0 : [[$db_net getWire] getLength] / 1000.0}]
    set load [expr {[$net capacitance $slow max] * 1e15}]
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    set span 0.0
    if {[llength $xs]} {
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
    }
    if {[llength $drivers] == 0} {
        lappend drives [format "drive %s - - 0.000 %.1f %.1f %d %.1f" $name $length $load $fanout $span]
        continue
    }
    set driver [lindex $drivers 0]
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    lappend drives [format "drive %s %s %s %.3f %.1f %.1f %d %.1f" $name [get_full_name $driver] $cell \
        [get_property $driver slew_max] $length $load $fanout $span]
}
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports {scan_en scan_mode}]

set channel [open $::env(ECO2_TIMING_OUT) w]
puts $channel [format "design %s %s setup_slow %.3f tns_slow %.3f hold_fast %.3f slew %d cap %d" $label $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $slews $loads]
puts $channel [join $drives \n]

# ---------------------------------------------------------------------------
# Paths through each changed net
# ---------------------------------------------------------------------------
foreach name $names {
    set db_net [$block findNet $name]
    if {$db_net eq "NULL"} {
        puts $channel "net $name missing"
        continue
    }
    set net [sta::find_net [$db_net getName]]
    set fields [list net $name]
    foreach {delay corner} {max slow min fast} {
        set ends [find_timing_paths -through $net -path_delay $delay -corner $corner -group_path_count 1]
        set worst ""
        set endpoint ""
        foreach end $ends {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set endpoint [get_full_name [get_property $end endpoint]]
            }
        }
        if {$worst eq ""} {
            lappend fields [expr {$delay eq "max" ? "setup" : "hold"}] none
        } else {
            lappend fields [expr {$delay eq "max" ? "setup" : "hold"}] [format %.3f $worst] $endpoint
        }
    }
    puts $channel [join $fields " "]
}
close $channel
