# ---------------------------------------------------------------------------
# eco2_estimate.tcl  Touched nets of ECO 2 on placement estimates
# ---------------------------------------------------------------------------

set mode    $::env(ECO2_MODE)
set label   $::env(ECO2_LABEL)
set out     $::env(ECO2_TIMING_OUT)
set wires   $::env(ECO2_WIRES)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ECO2_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------
# The edits of the spare mapping: new nets, and pins moved onto them. Every
# net that an edit touches is listed for the report.
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc find_instance {name} {
    set instance [$::block findInst $name]
    if {$instance eq "NULL"} {
        set instance [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$instance eq "NULL"} {
        error "eco2_estimate: instance $name not found"
    }
    return $instance
}

# Before the patch the same list names the nets, and only those that
# exist are read.
set apply [expr {$label ne "before"}]
set touched {}
if {$::env(ECO2_EDITS) ne ""} {
    set channel [open $::env(ECO2_EDITS)]
    while {[gets $channel line] >= 0} {
        set words [split [string trim $line]]
        if {!$apply} {
            if {[lindex $words 0] eq "connect"} {
                lappend touched [lindex $words 3]
                set term [[find_instance [lindex $words 1]] findITerm [lindex $words 2]]
                if {[$term getNet] ne "NULL"} {
                    lappend touched [[$term getNet] getName]
                }
            }
            continue
        }
        switch [lindex $words 0] {
            create {
                odb::dbNet_create $block [lindex $words 1]
            }
            connect {
                lassign $words - instance_name pin net_name
                set net [find_net $net_name]
                if {$net eq "NULL"} {
                    error "eco2_estimate: net $net_name not found"
                }
                # Spares and their tie nets are held from repair
                set instance [find_instance $instance_name]
                $instance setDoNotTouch 0
                set term [$instance findITerm $pin]
                set old [$term getNet]
                if {$old ne "NULL"} {
                    $old setDoNotTouch 0
                    $term disconnect
                    lappend touched [$old getName]
                }
                $term connect $net
                lappend touched $net_name
            }
            default {
                error "eco2_estimate: unknown edit: $line"
            }
        }
    }
    close $channel
}
set touched [lsort -unique $touched]

# ---------------------------------------------------------------------------
# Wires and constraints
# ---------------------------------------------------------------------------
# Before routing every net takes the placement estimate, the old layout as
# well, so that both readings share one method.
set ::clock_tree_built 1
source $::env([string map {func BRX_FUNC_SDC shift BRX_SHIFT_SDC} $mode])
set_propagated_clock [all_clocks]
if {$wires eq "estimate"} {
    estimate_parasitics -placement
} else {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO2_SPEF_[string toupper $corner])
    }
}
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports {scan_en scan_mode}]

# ---------------------------------------------------------------------------
# Report: worst setup and hold through each touched net, driver slew and load
# ---------------------------------------------------------------------------
set channel [open $out w]
puts $channel [format "# %s %s, wires %s: setup at slow, hold at fast, through each touched net" $mode $label $wires]
puts $channel [format "%-56s %9s %9s %9s %9s" net setup_ns hold_ns slew_ns load_ff]
foreach name $touched {
    set net [find_net $name]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] == 0} {
        continue
    }
    set paths [find_timing_paths -through $sta_net -path_delay max -corner slow]
    set setup [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "untimed"}]
    set paths [find_timing_paths -through $sta_net -path_delay min -corner fast]
    set hold [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "untimed"}]
    set slew 0.0
    set load 0.0
    foreach pin [get_pins -quiet -of_objects $sta_net] {
        if {[get_property $pin direction] eq "output"} {
            set slew [expr {max([get_property $pin slew_max], $slew)}]
        }
    }
    with_output_to_variable net_report {
        report_net -digits 4 $sta_net
    }
    if {![regexp {Total capacitance: (?:[\d.]+-)?([\d.]+)} $net_report -> load]} {
        error "eco2_estimate: no capacitance for $name"
    }
    set load [expr {$load * 1000.0}]
    puts $channel [format "%-56s %9s %9s %9.3f %9.2f" $name $setup $hold $slew $load]
}
puts $channel [format "# whole design: setup %.3f ns, hold %.3f ns, slew violations %d, load violations %d" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $channel
puts "eco2_estimate: $mode $label, [llength $touched] touched nets"
