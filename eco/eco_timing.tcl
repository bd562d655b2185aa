# ---------------------------------------------------------------------------
# eco_timing.tcl  Timing and slew ECO on the routed database
# ---------------------------------------------------------------------------

set mode      $::env(ECO_MODE)
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set work_dir  [file dirname $::env(ECO_OUTPUT)]
set report    {}

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ECO_INPUT)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
# The platform's barred cells, as in the flow
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*}

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Extraction by corner
# ---------------------------------------------------------------------------
# Slow timing takes the kit's maximum rules and fast timing its minimum
# rules, as sign-off does.
proc extract_corners {} {
    foreach {corner rules} {slow max fast min} {
        set spef $::work_dir/eco_${::mode}_$corner.spef
        extract_parasitics -ext_model_file $::rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $spef
        read_spef -corner $corner $spef
    }
}

proc reread_corners {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::work_dir/eco_${::mode}_$corner.spef
    }
}

proc timing_line {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set line [format "%-6s %-7s setup %8.3f ns  tns %9.3f ns  hold %8.3f ns  slew %d  cap %d" $::mode $label \
        $setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts $line
    lappend ::report $line
    return [list $setup $hold]
}

# ---------------------------------------------------------------------------
# Mode constraints, as sign-off reads them
# ---------------------------------------------------------------------------
# Parasitics are read again after the constraints, whose port loads would
# otherwise be timed without them.
extract_corners
set ::clock_tree_built 1
set mode_sdc_variable BRX_[string toupper $mode]_SDC
if {[info exists ::env($mode_sdc_variable)]} {
    source $::env($mode_sdc_variable)
} else {
    source constraints/brx_$mode.sdc
}
set_propagated_clock [all_clocks]
reread_corners

# scan_en and scan_mode are held in every mode, but their nets still switch
# between modes, so their slews are judged and repaired with both free.
set test_value [expr {$mode eq "shift" ? 1 : 0}]
proc free_test_ports {} {
    unset_case_analysis [get_ports {scan_en scan_mode}]
}
proc hold_test_ports {} {
    set_case_analysis $::test_value [get_ports {scan_en scan_mode}]
}

free_test_ports
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
hold_test_ports
lassign [timing_line before] setup hold
if {$mode eq "shift"} {
    # Shift runs at 25 MHz, so only hold and removal can fail there.
    set setup 0.0
}

if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
    lappend report "$mode: nothing to repair, the routed database is kept as it is"
    write_db $::env(ECO_OUTPUT)
} else {
    # -----------------------------------------------------------------------
    # Repair
    # -----------------------------------------------------------------------
    # Each cell's place and each net's pins are noted first, so that only
    # the nets whose pins changed or moved lose their wires.
    proc net_pins {net} {
        lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    }
    set before {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
    }
    set connections {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL"} {
            dict set connections [$net getName] [net_pins $net]
        }
    }

    remove_fillers
    global_route -start_incremental
    free_test_ports
    repair_design
    hold_test_ports
    if {$mode eq "func"} {
        repair_timing -setup -setup_margin 0.05
    }
    repair_timing -hold -hold_margin 0.05

    # Cells of the routed design stay where they are, and only the new and
    # resized ones are legalized.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
            [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set box [$inst getBBox]
        set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set changed [[$iterm getNet] getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] ne "SIGNAL"} continue
        if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
            dict set changed $name 1
        }
    }
    set touched 0
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
    lappend report "$mode: [dict size $changed] nets changed, $touched of them lost their wires for rerouting"

    global_route -end_incremental
    detailed_route -output_drc $work_dir/eco_${mode}_route_drc.rpt
    filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
    global_connect
    check_antennas

    extract_corners
    free_test_ports
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    hold_test_ports
    timing_line after
    lappend report "$mode: $electrical slew and capacitance violations left"
    write_db $::env(ECO_OUTPUT)
}

set channel [open $::env(ECO_REPORT) a]
puts $channel [join $report \n]
close $channel
