# ---------------------------------------------------------------------------
# clock_levels.tcl  Clock arrival by tree level at one corner
# ---------------------------------------------------------------------------

set corner      $::env(CLOCK_CORNER)
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set cell_dir    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

switch $corner {
    ss_100C_1v60 { set libraries $::env(SLOW_LIB_FILES) }
    tt_025C_1v80 {
        set libraries [list $cell_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
            $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram_master}_TT_1p8V_25C.lib]
    }
    ff_n40C_1v95 { set libraries $::env(FAST_LIB_FILES) }
    default      { error "clock_levels: unknown corner $corner" }
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(FLOW_DB)

# The written constraints name the slow library's port driver, so they are
# read without it and the driver is taken from the corner's own library.
set channel [open $::env(FLOW_SDC) r]
set kept {}
foreach line [split [read $channel] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend kept $line
    }
}
close $channel
set corner_sdc [file rootname $::env(CLOCK_OUT)].sdc
set channel [open $corner_sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $corner_sdc
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]

# Routed wires are extracted with the corner's rules, placed ones estimated
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
} else {
    # placed wires on 2.1's clock wire figures, as the tree step built them
    source [file join [file dirname [info script]] clock_rc.tcl]
    estimate_parasitics -placement
}

# The targets are for the tree itself, without the constraints' derates
unset_timing_derate

# ---------------------------------------------------------------------------
# Walk
# ---------------------------------------------------------------------------
proc arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_regional {inst} {
    string match u_clock_control.*.u_cell [$inst getName]
}

# Each sink is listed with its region (the regional or lane gate above it,
# else the port), its leaf gate or none, the cells passed and the buffers
# behind the leaf gate.
proc walk {port} {
    set rows {}
    set gates {}
    set queue [list [list [[$::block findBTerm $port] getNet] $port - 0 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net region leaf depth behind
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match sky130_fd_sc_hd__sdlclkp* $master] && $pin eq "CLK"} {
                set next [[$inst findITerm GCLK] getNet]
                if {$next eq "NULL"} continue
                if {[is_regional $inst]} {
                    lappend gates [list regional [$inst getName] $region [arrival $iterm] $depth]
                    lappend queue [list $next [lindex [split [$inst getName] .] 1] - [expr {$depth + 1}] 0]
                } else {
                    lappend gates [list leaf [$inst getName] $region [arrival $iterm] $depth]
                    lappend queue [list $next $region [$inst getName] [expr {$depth + 1}] 0]
                }
            } elseif {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|dlygate|dlymetal)} $master]} {
                set output [output_of $inst]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    set more [expr {$leaf eq "-" ? 0 : 1}]
                    lappend queue [list [$output getNet] $region $leaf [expr {$depth + 1}] [expr {$behind + $more}]]
                }
            } elseif {$pin in {CLK GATE_N clk0 clk1}} {
                lappend rows [list $region $leaf [arrival $iterm] $depth $behind [$inst getName]]
            }
        }
    }
    list $rows $gates
}

proc spread {values} {
    if {![llength $values]} {
        return [list 0 - - -]
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list [llength $values] [format %.3f $low] [format %.3f $high] [format %.3f [expr {$high - $low}]]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set lines {}
lappend lines [join {corner clock level group count min_ns max_ns spread_ns} \t]

foreach port {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 reg_clk} {
    lassign [walk $port] rows gates

    foreach kind {regional leaf} {
        set values {}
        foreach gate $gates {
            if {[lindex $gate 0] eq $kind} {
                lappend values [lindex $gate 3]
            }
        }
        if {[llength $values]} {
            lappend lines [join [list $corner $port ${kind}_gate all {*}[spread $values]] \t]
        }
    }

    set all {}
    set by_region {}
    set gated {}
    set free {}
    set depth_gated {}
    set depth_free {}
    set behind 0
    foreach row $rows {
        lassign $row region leaf value depth buffers
        lappend all $value
        dict lappend by_region $region $value
        if {$leaf eq "-"} {
            lappend free $value
            lappend depth_free $depth
        } else {
            lappend gated $value
            lappend depth_gated $depth
            if {$buffers} {
                incr behind
            }
        }
    }
    dict for {region values} $by_region {
        lappend lines [join [list $corner $port sinks $region {*}[spread $values]] \t]
    }
    lappend lines [join [list $corner $port sinks behind_leaf_gates {*}[spread $gated]] \t]
    lappend lines [join [list $corner $port sinks no_leaf_gate {*}[spread $free]] \t]
    lappend lines [join [list $corner $port sinks all {*}[spread $all]] \t]
    lappend lines [join [list $corner $port depth behind_leaf_gates {*}[spread $depth_gated]] \t]
    lappend lines [join [list $corner $port depth no_leaf_gate {*}[spread $depth_free]] \t]
    lappend lines [join [list $corner $port buffered sinks_behind_leaf_gates $behind - - -] \t]
}

puts [join $lines \n]
if {[info exists ::env(CLOCK_OUT)]} {
    set channel [open $::env(CLOCK_OUT) w]
    puts $channel [join $lines \n]
    close $channel
}
