# ---------------------------------------------------------------------------
# area_recovery.tcl  Repair cells removed where timing has slack
# ---------------------------------------------------------------------------

# Needs the tree step's session: functional constraints, propagated clocks
# and placement parasitics, with setup and hold repaired.

global recovery_lines repair_pattern

set recovery_slack  $::env(RECOVERY_SLACK)
set recovery_report $::env(RECOVERY_REPORT)
set setup_margin    $::env(SETUP_SLACK_MARGIN)
set hold_margin     $::env(HOLD_SLACK_MARGIN)
set recovery_lines  {}

# Repair cells by the names that the repairs give them. Port buffers, ties,
# clock tree cells, spare cells and the trunk keep names of their own and
# are never candidates.
set repair_pattern {^(rebuffer|split|wire|max_cap|max_length|load_slew|fanout|remap|clone|hold)\d+$}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [sta::db_to_sta_pin $iterm]
        }
    }
    return ""
}

proc repair_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $::repair_pattern [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc is_repeater {inst} {
    regexp {^sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv)_\d+$} [[$inst getMaster] getName]
}

proc note {line} {
    puts "area_recovery: $line"
    lappend ::recovery_lines $line
}

proc design_figures {label} {
    set count 0
    set area 0.0
    set repair 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] ne "CORE"} continue
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        if {[regexp $::repair_pattern [$inst getName]]} {
            incr repair
        }
    }
    note [format "%-8s cells %6d  repair cells %6d  cell area %9.0f um2  setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" \
        $label $count $repair $area [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

design_figures before

# ---------------------------------------------------------------------------
# Gates on paths with slack
# ---------------------------------------------------------------------------
# Every gate and buffer with slack is sized down as far as the slack allows,
# then setup and hold are repaired again. The clock gates and the tree keep
# their sizes, since a smaller leaf gate adds to the insertion delay of its
# bank. Repeaters are not taken out: in a trial that took out the 12,813 on
# paths with more than 1.0 ns of slack, design repair put back all but
# 3,570 for slew and load, and cell area rose by 8,791 um2.
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} continue
    if {[string match *sdlclkp* $master] || [regexp {^(clkbuf|clkload|clock_)} [$inst getName]]} {
        lappend clock_cells [sta::db_to_sta_inst $inst]
    }
}
set_dont_touch $clock_cells
repair_timing -recover_power 100
unset_dont_touch $clock_cells
estimate_parasitics -placement
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -match_cell_footprint
design_figures sizing

source [file join [file dirname [file dirname [info script]]] tie_padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair cells left on paths with slack
# ---------------------------------------------------------------------------
# Each one that stays where the slack exceeds the threshold has its reason:
# a hold buffer, a repeater that drives a port, no timed path (scan_en and
# the reset trees), the slew and load of its net, or a cone of logic that
# timing repair rebuilt. Placement's repeaters that stand on paths with
# slack are kept for the slew and load of their nets, which the removal
# trial showed.
set reasons {}
set listed {}
foreach inst [repair_cells] {
    set pin [output_pin $inst]
    if {$pin eq ""} continue
    set setup [get_property $pin slack_max]
    if {$setup <= $recovery_slack} continue
    set name [$inst getName]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {[string match hold* $name]} {
        set reason "hold buffer"
    } elseif {[llength [$net getBTerms]]} {
        set reason "drives a port"
    } elseif {$setup >= 1e5} {
        set reason "no timed path"
    } elseif {[regexp {^(wire|max_cap|max_length|load_slew|fanout)} $name]} {
        set reason "slew and load of its net"
    } elseif {![is_repeater $inst]} {
        set reason "logic rebuilt by timing repair"
    } else {
        set reason "slew and load of its net (placement repair)"
    }
    dict incr reasons $reason
    lappend listed [format "%-24s %-28s %8s %5d  %s" $name [[$inst getMaster] getName] \
        [expr {$setup >= 1e5 ? "untimed" : [format %.3f $setup]}] $loads $reason]
}
dict for {reason count} $reasons {
    note [format "%6d repair cells over %s ns of slack stay: %s" $count $recovery_slack $reason]
}
design_figures after

set channel [open $recovery_report w]
puts $channel "Area recovery at $recovery_slack ns of setup slack, hold margin $hold_margin ns"
puts $channel [join $recovery_lines \n]
puts $channel ""
puts $channel [format "%-24s %-28s %8s %5s  %s" cell master slack_ns loads reason]
puts $channel [join $listed \n]
close $channel
