# ---------------------------------------------------------------------------
# macro_place.tcl  Band sizes, SRAM rows and channel keep-outs
# ---------------------------------------------------------------------------

# Shared with the procedures below, also when sourced inside one.
global block dbu sram_master srams sram_height core_left

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

set core        [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}

proc find_sram {wrapper} {
    foreach inst $::srams {
        if {[string match "${wrapper}\[./\]*" [$inst getName]]} {
            return $inst
        }
    }
    error "no $::sram_master inside $wrapper"
}

set master      [[lindex $srams 0] getMaster]
set sram_width  [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]

# ---------------------------------------------------------------------------
# Bands
# ---------------------------------------------------------------------------
set west_channel  30.0
set channel_width 50.0
set row_cut       12.0
set window_depth  20.0
set density       $::env(PLACE_DENSITY)

# The plan's contents of the outer bands: the writers of the SRAMs that
# face each band, and the lane front end with its FIFO.
set band_units {
    south {g_port[3].u_frontend g_port[3].u_fifo g_port[2].u_buffer g_port[3].u_buffer}
    north {g_port[0].u_frontend g_port[0].u_fifo g_port[0].u_buffer g_port[1].u_buffer}
}

proc in_units {inst units} {
    set name [string map {\\ {}} [$inst getName]]
    foreach unit $units {
        if {[string equal -length [string length $unit.] $unit. $name]} {
            return 1
        }
    }
    return 0
}

# Only flip-flops keep their unit's name in the flat netlist, so a unit's
# area is taken as its flip-flops' area times the netlist's ratio of cell
# area to flip-flop area.
set cell_area 0.0
set flop_area 0.0
set band_flops     {south 0 north 0}
set band_flop_area {south 0.0 north 0.0}
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell getType] ne "CORE"} continue
    set area [expr {double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {![$cell isSequential]} continue
    set flop_area [expr {$flop_area + $area}]
    dict for {band units} $band_units {
        if {[in_units $inst $units]} {
            dict incr band_flops $band
            dict set band_flop_area $band [expr {[dict get $band_flop_area $band] + $area}]
        }
    }
}

# Each outer band holds the row cut and the driver windows in front of the
# write faces, and room for its units at the placement density along the
# four port columns. The centre band takes the rest.
#
# Placement still draws most of these units into the centre band. Held in
# their bands by regions, they overflowed every channel, so they stay free.
set face_length [expr {$west_channel + 4 * $sram_width + 3 * $channel_width}]
foreach band {south north} {
    if {![dict get $band_flops $band]} {
        error "no flip-flop of [dict get $band_units $band] in the netlist"
    }
    set unit_area($band)   [expr {[dict get $band_flop_area $band] * $cell_area / $flop_area}]
    set band_height($band) [expr {$row_cut + $window_depth + $unit_area($band) / ($density * $face_length)}]
}

# Rows route best with their top edge 1.5 um above a multiple of 6.9 um.
proc on_row_grid {bottom} {
    set top [expr {$bottom + $::sram_height}]
    set top [expr {6.9 * round(($top - 1.5) / 6.9) + 1.5}]
    return [expr {$top - $::sram_height}]
}

proc on_site_grid {x} {
    return [expr {$::core_left + 0.46 * round(($x - $::core_left) / 0.46)}]
}

set south_row_y [on_row_grid [expr {$core_bottom + $band_height(south)}]]
set north_row_y [on_row_grid [expr {$core_top - $band_height(north) - $sram_height}]]

# ---------------------------------------------------------------------------
# Macro rows
# ---------------------------------------------------------------------------
proc place_sram {inst x y orient} {
    set dbu $::dbu
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Port 2 and 3 buffers face their writers in the south band, and ports 0
# and 1 are mirrored to face theirs in the north. Read edges face the centre.
set column 0
foreach {south north} {
    u_port2_ram_a u_port0_ram_a
    u_port2_ram_b u_port0_ram_b
    u_port3_ram_a u_port1_ram_a
    u_port3_ram_b u_port1_ram_b
} {
    set x [on_site_grid [expr {$core_left + $west_channel + $column * ($sram_width + $channel_width)}]]
    place_sram [find_sram $south] $x $south_row_y R0
    place_sram [find_sram $north] $x $north_row_y MX
    incr column
}

# ---------------------------------------------------------------------------
# Ranging SRAM
# ---------------------------------------------------------------------------
# A fifth column of the south row, beside the register port and the DBA pins,
# so that no SRAM stands between the centre band and the east edge.
set rng_x [on_site_grid [expr {$core_left + $west_channel + $column * ($sram_width + $channel_width)}]]
# RNG_CHANNEL, where set, widens the channel west of u_rng_ram, which the
# register port and the ranging table's write port share. Unset, it is as
# wide as the others.
if {[info exists ::env(RNG_CHANNEL)]} {
    set rng_x [on_site_grid [expr {$rng_x - $channel_width + $::env(RNG_CHANNEL)}]]
}
if {$rng_x + $sram_width > $core_right - $channel_width} {
    error "core of [expr {$core_right - $core_left}] um leaves no east channel beside u_rng_ram"
}
place_sram [find_sram u_rng_ram] $rng_x $south_row_y R0

# ---------------------------------------------------------------------------
# Channel keep-outs
# ---------------------------------------------------------------------------
# The west channel and the SRAM channels stay free for routing under soft
# blockages. Windows 20 um deep and 20 um beyond each group of side-face pins
# stay open, so that the drivers of those pins stand close to them.
set window_margin 20.0

proc um {value} { expr {double($value) / $::dbu} }

# Rectangle minus a hole, as up to four rectangles {x0 y0 x1 y1}.
proc subtract_rect {rect hole} {
    lassign $rect x0 y0 x1 y1
    lassign $hole hx0 hy0 hx1 hy1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
        return [list $rect]
    }
    set pieces {}
    if {$hy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
    if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
    set mid_y0 [expr {max($y0, $hy0)}]
    set mid_y1 [expr {min($y1, $hy1)}]
    if {$hx0 > $x0} { lappend pieces [list $x0 $mid_y0 $hx0 $mid_y1] }
    if {$hx1 < $x1} { lappend pieces [list $hx1 $mid_y0 $x1 $mid_y1] }
    return $pieces
}

# Windows in front of the pin groups on the west and east faces.
set windows {}
foreach inst $srams {
    set box [$inst getBBox]
    set groups {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] <= [$box xMin] + 10} {
            set face west
        } elseif {[$pin xMax] >= [$box xMax] - 10} {
            set face east
        } else {
            continue
        }
        dict lappend groups $face [um [$pin yMin]] [um [$pin yMax]]
    }
    dict for {face spans} $groups {
        set spans [lsort -real $spans]
        set group_bottom [lindex $spans 0]
        set group_top    [lindex $spans 0]
        foreach y [concat $spans 1e9] {
            if {$y - $group_top > 2 * $window_margin} {
                set y0 [expr {$group_bottom - $window_margin}]
                set y1 [expr {$group_top + $window_margin}]
                if {$face eq "west"} {
                    lappend windows [list [expr {[um [$box xMin]] - $window_depth}] $y0 [um [$box xMin]] $y1]
                } else {
                    lappend windows [list [um [$box xMax]] $y0 [expr {[um [$box xMax]] + $window_depth}] $y1]
                }
                set group_bottom $y
            }
            set group_top $y
        }
    }
}

# Channels: west of each row, between neighbours in a row, and east of a row
# that ends less than two channel widths short of the core edge.
set channels {}
foreach row_y [list $south_row_y $north_row_y] {
    set row {}
    foreach inst $srams {
        if {abs([um [[$inst getBBox] yMin]] - $row_y) < 0.01} {
            lappend row [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]]
        }
    }
    set row [lsort -real -index 0 $row]
    set row_top [expr {$row_y + $sram_height}]
    lappend channels [list $core_left $row_y [lindex $row 0 0] $row_top]
    for {set i 1} {$i < [llength $row]} {incr i} {
        lappend channels [list [lindex $row [expr {$i - 1}] 1] $row_y [lindex $row $i 0] $row_top]
    }
    if {$core_right - [lindex $row end 1] < 2 * $channel_width} {
        lappend channels [list [lindex $row end 1] $row_y $core_right $row_top]
    }
}

set blockages 0
foreach channel $channels {
    set pieces [list $channel]
    foreach window $windows {
        set cut {}
        foreach piece $pieces {
            lappend cut {*}[subtract_rect $piece $window]
        }
        set pieces $cut
    }
    foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        if {$x1 - $x0 < 1.0 || $y1 - $y0 < 1.0} continue
        set blockage [odb::dbBlockage_create $block \
            [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        $blockage setSoft
        incr blockages
    }
}

puts [format "macro_place: bands of %.2f and %.2f um, rows at y %.2f and %.2f, u_rng_ram at x %.2f, %d soft blockages" \
    [expr {$south_row_y - $core_bottom}] [expr {$core_top - $north_row_y - $sram_height}] \
    $south_row_y $north_row_y $rng_x $blockages]
puts [format "macro_place: south band for %.0f um2 of units (%d flip-flops), north band for %.0f um2 (%d)" \
    $unit_area(south) [dict get $band_flops south] $unit_area(north) [dict get $band_flops north]]
