# ---------------------------------------------------------------------------
# clock_levels.tcl  core_clk latency by level of the tree
# ---------------------------------------------------------------------------
# Run by the layout tool with CLOCK_DB (.odb or .def), CLOCK_CORNER, CLOCK_SPEF
# and CLOCK_OUT set.

set database $::env(CLOCK_DB)
set corner   $::env(CLOCK_CORNER)
set spef     $::env(CLOCK_SPEF)
set out_file $::env(CLOCK_OUT)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit      $::env(PDK_ROOT)/sky130A/libs.ref
set sram     sky130_sram_2kbyte_1rw1r_32x512_8

# ---------------------------------------------------------------------------
# Design at the corner
# ---------------------------------------------------------------------------
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib

if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $kit/sky130_sram_macros/lef/$sram.lef
    read_def $database
}

read_sdc $::env(BRX_FUNC_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
if {![file isfile $spef]} {
    puts "clock_levels: FAIL, no extraction $spef"
    exit 1
}
read_spef $spef

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Tree walk
# ---------------------------------------------------------------------------
# The six regional gates are known by instance. Any other clock gate on the
# way to a sink is a leaf gate, and the cell that drives the sink's clock
# net is its last stage.
set regional_gates {
    u_clock_control.u_gate_port0.u_cell u_clock_control.u_gate_port1.u_cell
    u_clock_control.u_gate_port2.u_cell u_clock_control.u_gate_port3.u_cell
    u_clock_control.u_gate_dec.u_cell   u_clock_control.u_gate_rpt.u_cell
}
set pass_through {^sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|clkdlybuf4s\d+|clkinv|clkinvlp|inv|dlygate4sd\d+|dlymetal6s\d+s)_\d+$}
set clock_gate   {^sky130_fd_sc_hd__sdlclkp_\d+$}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

set sinks {}
proc walk {net region leaf} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[regexp $::clock_gate $master]} {
            if {$pin ne "CLK"} continue
            set next [output_net $inst]
            if {$next eq "NULL"} continue
            if {[lsearch -exact $::regional_gates [$inst getName]] >= 0} {
                walk $next [$inst getName] ""
            } else {
                walk $next $region [$inst getName]
            }
        } elseif {[regexp $::pass_through $master]} {
            set next [output_net $inst]
            if {$next ne "NULL"} { walk $next $region $leaf }
        } elseif {[regexp {^(CLK|CLK_N|GATE|GATE_N|clk0|clk1)$} $pin]} {
            set last [driver_of $net]
            set last_pin ""
            if {$last ne "NULL" && [regexp $::pass_through [[$last getMaster] getName]]} {
                set last_pin [$last getName]/A
            }
            lappend ::sinks [list [$inst getName]/$pin $region $leaf $last_pin]
        }
    }
}

set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "clock_levels: FAIL, no core_clk port"
    exit 1
}
walk [$port getNet] ungated ""

# ---------------------------------------------------------------------------
# Arrivals by level
# ---------------------------------------------------------------------------
# An inverter's input falls as the flip-flops' clock rises, so a stage's
# input takes the earlier of its two edges, which belongs to the same clock
# edge as the sinks.
proc arrival {pin_name {edges rise}} {
    set values {}
    foreach edge $edges {
        set value [get_property [get_pins $pin_name] arrival_max_$edge]
        if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
            puts "clock_levels: FAIL, no clock arrival at $pin_name"
            exit 1
        }
        lappend values $value
    }
    return [tcl::mathfunc::min {*}$values]
}

set levels {}
proc add {level value} {
    dict lappend ::levels $level $value
}

foreach sink $sinks {
    lassign $sink pin region leaf last_pin
    if {$region ne "ungated"} {
        add "regional gate" [arrival $region/CLK]
    }
    if {$leaf ne ""} {
        add "leaf gate" [arrival $leaf/CLK]
    }
    if {$last_pin ne ""} {
        add "last buffer" [arrival $last_pin {rise fall}]
    }
    add "flip-flop" [arrival $pin]
}

set channel [open $out_file w]
puts $channel "corner\tlevel\tsinks\tmin_ns\tmax_ns"
foreach level {"regional gate" "leaf gate" "last buffer" "flip-flop"} {
    if {![dict exists $levels $level]} {
        puts $channel "$corner\t$level\t0\t-\t-"
        continue
    }
    set values [lsort -unique -real [dict get $levels $level]]
    puts $channel [format "%s\t%s\t%d\t%.3f\t%.3f" $corner $level [llength [dict get $levels $level]] \
        [lindex $values 0] [lindex $values end]]
}
close $channel
puts "clock_levels: $corner, [llength $sinks] core_clk sinks, written to $out_file"
