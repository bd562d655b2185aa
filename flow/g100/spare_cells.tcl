# ---------------------------------------------------------------------------
# spare_cells.tcl  Spare clusters placed by register density
# ---------------------------------------------------------------------------

# The flow sources this file inside a procedure, so the names that the
# procedures below read are namespace variables.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set ::spare_dbu $dbu

proc spare_um {value} { expr {double($value) / $::spare_dbu} }

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------
# One cluster for about every 60 registers, as in release 1.1, and more
# where a register would otherwise lie farther than the bound from one.
set registers_per_cluster 60
set bound                 150.0
set sram_reach            60.0
set remote_allowance      50.0

set spare_cells {
    sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__mux2_1 sky130_fd_sc_hd__a22oi_1
    sky130_fd_sc_hd__a21oi_1 sky130_fd_sc_hd__o21ai_1 sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nand2_1
    sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__inv_1
    sky130_fd_sc_hd__xor2_1 sky130_fd_sc_hd__buf_2
}
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]

# ---------------------------------------------------------------------------
# Where clusters may stand
# ---------------------------------------------------------------------------
# No cluster within 60 um of an SRAM, so that the channels and the read and
# write faces stay free for routing. A cluster's centre also keeps 15 um
# from the core edge, room for its two rows of cells.
set core [$block getCoreArea]
set ::spare_core_box [list [expr {[spare_um [$core xMin]] + 15.0}] [expr {[spare_um [$core yMin]] + 3.0}] \
                   [expr {[spare_um [$core xMax]] - 15.0}] [expr {[spare_um [$core yMax]] - 6.0}]]

set ::spare_keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::spare_keep_out [list [expr {[spare_um [$box xMin]] - $sram_reach}] [expr {[spare_um [$box yMin]] - $sram_reach}] \
                           [expr {[spare_um [$box xMax]] + $sram_reach}] [expr {[spare_um [$box yMax]] + $sram_reach}]]
}

proc allowed {x y} {
    lassign $::spare_core_box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        return 0
    }
    foreach box $::spare_keep_out {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
            return 0
        }
    }
    return 1
}

# The nearest allowed point, from the edges of the core and of every
# keep-out, taken twice so that a point pushed out of one keep-out into its
# neighbour is pushed on.
proc nearest_allowed {x y} {
    if {[allowed $x $y]} {
        return [list $x $y]
    }
    lassign $::spare_core_box cx0 cy0 cx1 cy1
    set points [list [list $x $y]]
    for {set pass 0} {$pass < 2} {incr pass} {
        set next {}
        foreach point $points {
            lassign $point px py
            set px [expr {min(max($px, $cx0), $cx1)}]
            set py [expr {min(max($py, $cy0), $cy1)}]
            lappend next [list $px $py]
            foreach box $::spare_keep_out {
                lassign $box bx0 by0 bx1 by1
                if {$px <= $bx0 || $px >= $bx1 || $py <= $by0 || $py >= $by1} continue
                foreach candidate [list [list $bx0 $py] [list $bx1 $py] [list $px $by0] [list $px $by1]] {
                    lassign $candidate qx qy
                    lappend next [list [expr {min(max($qx, $cx0), $cx1)}] [expr {min(max($qy, $cy0), $cy1)}]]
                }
            }
        }
        set points $next
    }
    set best ""
    set best_distance 1e12
    foreach point $points {
        lassign $point px py
        if {![allowed $px $py]} continue
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "spare_cells: no allowed place near [format {%.1f %.1f} $x $y]"
    }
    return $best
}

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master isSequential]} continue
    set box [$inst getBBox]
    lappend registers [list [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]] [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ---------------------------------------------------------------------------
# Clusters by density
# ---------------------------------------------------------------------------
# The registers are cut in two across their longer extent, again and again,
# each part keeping a share of the clusters in proportion to its registers,
# until a part holds one cluster. Each cluster then stands at the allowed
# place nearest the centre of its part.
proc split_registers {points clusters} {
    if {$clusters <= 1 || [llength $points] < 2} {
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set count [expr {max(1, [llength $points])}]
        return [list [list [expr {$x / $count}] [expr {$y / $count}]]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set points [lsort -real -index $axis $points]
    set first_clusters [expr {$clusters / 2}]
    set cut [expr {int(round(double([llength $points]) * $first_clusters / $clusters))}]
    concat [split_registers [lrange $points 0 [expr {$cut - 1}]] $first_clusters] \
           [split_registers [lrange $points $cut end] [expr {$clusters - $first_clusters}]]
}

set cluster_count [expr {max(1, int(round(double([llength $registers]) / $registers_per_cluster)))}]
set sites {}
foreach centre [split_registers $registers $cluster_count] {
    lappend sites [nearest_allowed {*}$centre]
}

# ---------------------------------------------------------------------------
# Clusters for remote registers
# ---------------------------------------------------------------------------
# A register must lie within the bound of a cluster, or, where the keep-outs
# put every allowed place farther away, within 50 um of the distance to the
# nearest one. The worst register gets a cluster of its own until all do.
set limits {}
set nearest {}
foreach register $registers {
    lassign $register x y
    lassign [nearest_allowed $x $y] ax ay
    lappend limits [expr {max($bound, hypot($ax - $x, $ay - $y) + $remote_allowance)}]
    set best 1e12
    foreach site $sites {
        set best [expr {min($best, hypot([lindex $site 0] - $x, [lindex $site 1] - $y))}]
    }
    lappend nearest $best
}

set added_sites 0
while {1} {
    set worst -1
    set worst_excess 0.0
    foreach register $registers limit $limits distance $nearest {
        if {$distance - $limit > $worst_excess} {
            set worst_excess [expr {$distance - $limit}]
            set worst $register
        }
    }
    if {$worst eq "-1"} break
    set site [nearest_allowed {*}$worst]
    lappend sites $site
    incr added_sites
    lassign $site sx sy
    set nearest [lmap register $registers distance $nearest {
        expr {min($distance, hypot([lindex $register 0] - $sx, [lindex $register 1] - $sy))}
    }]
}

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
# Every input of a cluster is tied low by the cluster's own tie cell, and
# every output is left open. The gates and the tie net are held from repair.
# The flip-flops stay free, because the tree builder stops on a held
# flip-flop.
set site_width [spare_um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [spare_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_left   [spare_um [$core xMin]]
set core_bottom [spare_um [$core yMin]]

proc spare_snap {value origin step} {
    expr {$origin + $step * round(($value - $origin) / $step)}
}

set spare_count 0
set index 0
foreach site $sites {
    lassign $site x y
    set prefix spare_$index
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm LO] connect $tie_net
    set cells [list $tie]
    set number 0
    foreach master_name $spare_cells {
        regsub {^sky130_fd_sc_hd__} $master_name {} kind
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_[incr number]_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
                $iterm connect $tie_net
            }
        }
        lappend cells $inst
    }

    # Two rows of cells, centred on the site
    set half [expr {([llength $cells] + 1) / 2}]
    set row_widths {0.0 0.0}
    for {set k 0} {$k < [llength $cells]} {incr k} {
        set inst [lindex $cells $k]
        set row [expr {$k >= $half}]
        lset row_widths $row [expr {[lindex $row_widths $row] + [spare_um [[$inst getMaster] getWidth]]}]
    }
    set offsets {0.0 0.0}
    for {set k 0} {$k < [llength $cells]} {incr k} {
        set inst [lindex $cells $k]
        set row [expr {$k >= $half}]
        set left [expr {$x - [lindex $row_widths $row] / 2 + [lindex $offsets $row]}]
        set bottom [expr {$y - $row_height + $row * $row_height}]
        $inst setLocation [expr {round([spare_snap $left $core_left $site_width] * $dbu)}] \
                          [expr {round([spare_snap $bottom $core_bottom $row_height] * $dbu)}]
        $inst setPlacementStatus PLACED
        lset offsets $row [expr {[lindex $offsets $row] + [spare_um [[$inst getMaster] getWidth]]}]
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
        incr spare_count
    }
    $tie_net setDoNotTouch 1
    incr index
}
global_connect

puts [format "spare_cells: %d clusters of %d cells (%d by density, %d for remote registers), %d cells, %d registers" \
    [llength $sites] [expr {[llength $spare_cells] + 1}] $cluster_count $added_sites $spare_count [llength $registers]]
