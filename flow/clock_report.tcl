# ---------------------------------------------------------------------------
# clock_report.tcl  Clock latency and skew by region and domain
# ---------------------------------------------------------------------------

# Needs a loaded design with propagated clocks. Writes CLOCK_REPORT when it is
# set, else prints only.

global clock_block clock_rows

set clock_block [ord::get_db_block]
set clock_rows  {}

proc rise_arrival {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    set slow [get_property $pin arrival_max_rise]
    return $slow
}

proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Walks a clock network from a port. Each sink is filed under the last gate
# passed, or under the port where no gate lies between.
proc walk_clock {port} {
    set sinks {}
    set gates {}
    set queue [list [list [[$::clock_block findBTerm $port] getNet] $port]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net region
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match sky130_fd_sc_hd__sdlclkp* $master] && $pin eq "CLK"} {
                set name [lindex [split [$inst getName] .] end-1]
                dict set gates $name $iterm
                lappend queue [list [[$inst findITerm GCLK] getNet] $name]
            } elseif {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|dlygate|dlymetal)} $master]} {
                set output [clock_output $inst]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $region]
                }
            } elseif {$pin in {CLK GATE_N clk0 clk1}} {
                dict lappend sinks $region $iterm
            }
        }
    }
    return [list $sinks $gates]
}

proc spread {iterms} {
    set values {}
    foreach iterm $iterms {
        set value [rise_arrival $iterm]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return {}
    }
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]
}

proc clock_row {name figures} {
    if {![llength $figures]} {
        lappend ::clock_rows [format "%-22s %6s %8s %8s %8s" $name - - - -]
        return
    }
    lassign $figures low high count
    lappend ::clock_rows [format "%-22s %6d %8.3f %8.3f %8.3f" $name $count $low $high [expr {$high - $low}]]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
lappend clock_rows [format "%-22s %6s %8s %8s %8s" group sinks min_ns max_ns skew_ns]

foreach port {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 reg_clk} {
    lassign [walk_clock $port] sinks gates
    set all {}
    dict for {region iterms} $sinks {
        clock_row "$port/$region" [spread $iterms]
        lappend all {*}$iterms
    }
    clock_row "$port/all" [spread $all]
    dict for {name iterm} $gates {
        set arrival [rise_arrival $iterm]
        lappend clock_rows [format "%-22s %6s %8.3f %8s %8s" "$port/gate/$name" 1 $arrival - -]
    }
}

# ---------------------------------------------------------------------------
# Enable paths
# ---------------------------------------------------------------------------
# Cells between each regional gate's enable pin and its flip-flop.
proc enable_path {gate} {
    set net [[$gate findITerm GATE] getNet]
    set cells 0
    while {$cells < 16} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm CLK] ne "NULL"} {
            return [list $driver $cells]
        }
        incr cells
        set net [[$driver findITerm A] getNet]
    }
    return [list "" $cells]
}

lappend clock_rows "" [format "%-22s %-42s %s" gate enable_flop cells_between]
foreach name {u_gate_port0 u_gate_port1 u_gate_port2 u_gate_port3 u_gate_dec u_gate_rpt} {
    set gate [$clock_block findInst u_clock_control.$name.u_cell]
    lassign [enable_path $gate] flop cells
    set flop_name [expr {$flop eq "" ? "none" : [$flop getName]}]
    lappend clock_rows [format "%-22s %-42s %d" $name $flop_name $cells]
}

puts [join $clock_rows \n]
if {[info exists ::env(CLOCK_REPORT)]} {
    set channel [open $::env(CLOCK_REPORT) w]
    puts $channel "Clock arrival at the slow corner, rising edge, propagated clocks"
    puts $channel [join $clock_rows \n]
    close $channel
}
