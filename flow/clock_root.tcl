# ---------------------------------------------------------------------------
# clock_root.tcl  Clock gates, enables and read capture placed
# ---------------------------------------------------------------------------

# The flow sources this file inside a procedure, so the names that the
# procedures below read are declared global.
global block dbu core_left core_bottom site_width row_height

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set site_width  0.46
set row_height  2.72

set core        [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

proc um {value} { expr {double($value) / $::dbu} }

proc snap_x {x} { expr {$::core_left + $::site_width * round(($x - $::core_left) / $::site_width)} }
proc snap_y {y} { expr {$::core_bottom + $::row_height * round(($y - $::core_bottom) / $::row_height)} }

proc move_cell {inst x y} {
    $inst setLocation [expr {round([snap_x $x] * $::dbu)}] [expr {round([snap_y $y] * $::dbu)}]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}

proc find_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "clock_root: no cell $name"
    }
    return $inst
}

proc sram_box {wrapper} {
    set inst [find_cell $wrapper.u_macro]
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Timing-driven global placement buffered the enables and the read data
# while their cells stood apart. These cells are placed together below, so
# each load is joined straight to its source again and the buffers that are
# left without loads are removed.
proc is_repeater {inst} {
    regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_} [[$inst getMaster] getName]
}

proc repeater_output {inst} {
    [$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc remove_unloaded {inst} {
    while {$inst ne "" && [is_repeater $inst]} {
        set output [repeater_output $inst]
        if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        set inst [net_driver $input]
    }
}

# The net behind a load pin's repeaters, and the inversions on the way.
proc source_behind_repeaters {iterm} {
    set net [$iterm getNet]
    set inversions 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_repeater $driver]} {
            return [list $net $inversions]
        }
        if {[string match *inv* [[$driver getMaster] getName]]} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
    error "clock_root: [[$iterm getInst] getName] not traced"
}

proc join_to_source {iterm} {
    lassign [source_behind_repeaters $iterm] source inversions
    if {$inversions % 2} {
        error "clock_root: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is fed inverted"
    }
    set old [$iterm getNet]
    if {$old eq $source} {
        return $source
    }
    $iterm disconnect
    $iterm connect $source
    remove_unloaded [net_driver $old]
    return $source
}

# ---------------------------------------------------------------------------
# Regional gates at the clock root
# ---------------------------------------------------------------------------
# The root stands in the centre band, straight above the channel between
# u_port2_ram_b and u_port3_ram_a that the trunk climbs.
lassign [sram_box u_port2_ram_b] - - channel_left south_top
lassign [sram_box u_port3_ram_a] channel_right
lassign [sram_box u_port0_ram_a] - north_bottom
set root_x [expr {($channel_left + $channel_right) / 2}]
set root_y [expr {($south_top + $north_bottom) / 2}]

set regions {u_gate_port0 u_gate_port1 u_gate_port2 u_gate_port3 u_gate_dec u_gate_rpt}
set slot 0
foreach region $regions {
    set gate [find_cell u_clock_control.$region.u_cell]
    set flop [net_driver [join_to_source [$gate findITerm GATE]]]
    set y [expr {$root_y + ($slot - 3) * 2 * $row_height}]
    move_cell $gate [expr {$root_x - 10.0}] $y
    move_cell $flop [expr {$root_x + 1.0}] $y
    incr slot
}

# ---------------------------------------------------------------------------
# Lane gates at their clock pins
# ---------------------------------------------------------------------------
foreach lane {0 1 2 3} {
    set pin [[$block findBTerm rx_clk$lane] getBBox]
    set pin_y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set gate [find_cell u_clock_control.u_gate_rx$lane.u_cell]
    set flop [net_driver [join_to_source [$gate findITerm GATE]]]
    move_cell $gate [expr {$core_left + 2.0}] $pin_y
    move_cell $flop [expr {$core_left + 12.0}] $pin_y
}

# ---------------------------------------------------------------------------
# Read capture at the dout1 pins
# ---------------------------------------------------------------------------
# Rows stop 12 um short of the read face, so the capture flip-flops take the
# first two rows beyond that, alternating, as the pins stand closer together
# than one flip-flop is wide.
proc capture_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend loads {*}[capture_loads [repeater_output $inst]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}

set captured 0
foreach inst $srams {
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![string match {dout1*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        lappend pins [list [um [expr {([$pin xMin] + [$pin xMax]) / 2}]] $iterm]
    }
    set column 0
    foreach entry [lsort -real -index 0 $pins] {
        lassign $entry pin_x iterm
        set loads [capture_loads [$iterm getNet]]
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
            error "clock_root: [$inst getName]/[[$iterm getMTerm] getName] does not feed exactly one D pin"
        }
        join_to_source [lindex $loads 0]
        set flop [[lindex $loads 0] getInst]
        set width [um [[$flop getMaster] getWidth]]
        if {[$inst getOrient] eq "R0"} {
            set y [expr {[um [$box yMax]] + 12.0 + ($column % 2) * $row_height}]
            set y [expr {$core_bottom + $row_height * ceil(($y - $core_bottom) / $row_height)}]
        } else {
            set y [expr {[um [$box yMin]] - 12.0 - (1 + $column % 2) * $row_height}]
            set y [expr {$core_bottom + $row_height * floor(($y - $core_bottom) / $row_height)}]
        }
        move_cell $flop [expr {$pin_x - $width / 2}] $y
        incr column
        incr captured
    }
}

puts [format "clock_root: root at %.1f %.1f um, %d regional and 4 lane gates, %d capture flip-flops placed" \
    $root_x $root_y [llength $regions] $captured]
