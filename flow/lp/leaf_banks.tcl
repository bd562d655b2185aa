# ---------------------------------------------------------------------------
# leaf_banks.tcl  Each leaf clock gate drawn to its bank, wide banks split
# ---------------------------------------------------------------------------
# Sourced by flow/lp/clock_trunk.tcl before the tree is built. The tree
# builder balances every register to the latest, and a leaf gate's delay
# into its bank counts in full: in run 028 the 21 gates that took over
# 0.6 ns into their banks (up to 1.32 ns) set the tree's latency, while the
# median gate took 0.44 ns. They were of two kinds: a gate that the placer
# left far from a compact bank (by its enable logic), and a bank whose
# registers lie far apart.
#
# A gate more than LEAF_MOVE_DISTANCE um from the centre of its bank's
# clock pins moves there. A bank of 8 bits or more whose clock pins span
# more than LEAF_SPLIT_SPAN um (half perimeter) is cut in two across its
# longer side, again while a part still spans too much and holds 8 bits or
# more, so that no part has fewer than 4 bits. Each part gets its own copy
# of the gate (same master, same clock, enable and test enable nets) at the
# centre of its clock pins; the copies are named after the gate with
# _bank<n>. Moved gates and copies are legalized here.

# The flow sources this file inside a procedure: the names that the
# procedures below read are global.
global split_span split_bits least_bits
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set move_distance [expr {$::env(LEAF_MOVE_DISTANCE) * $dbu}]
set split_span    [expr {$::env(LEAF_SPLIT_SPAN) * $dbu}]
set split_bits    8
set least_bits    4

proc leaf_bank {gate} {
    set pins {}
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

proc bank_box {pins} {
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [pin_xy $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set n [llength $pins]
    list [expr {[tcl::mathop::+ {*}$xs] / double($n)}] [expr {[tcl::mathop::+ {*}$ys] / double($n)}] \
        [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Parts of a bank: cut across the longer side at the median pin, while a
# part spans more than the limit and both halves keep the least bits
proc bank_parts {pins} {
    lassign [bank_box $pins] cx cy width height
    set n [llength $pins]
    if {$width + $height <= $::split_span || $n < $::split_bits || $n / 2 < $::least_bits} {
        return [list $pins]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $pins {
        lappend keyed [list [lindex [pin_xy $iterm] $axis] $iterm]
    }
    set sorted {}
    foreach pair [lsort -real -index 0 $keyed] {
        lappend sorted [lindex $pair 1]
    }
    set half [expr {$n / 2}]
    concat [bank_parts [lrange $sorted 0 [expr {$half - 1}]]] [bank_parts [lrange $sorted $half end]]
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
}

set moved  0
set split  0
set copies 0
set gates {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    if {[string match u_clock_control.*.u_cell [$inst getName]]} continue
    lappend gates $inst
}

foreach gate $gates {
    set pins [leaf_bank $gate]
    if {![llength $pins]} continue
    set parts [bank_parts $pins]
    if {[llength $parts] == 1} {
        lassign [bank_box $pins] cx cy
        lassign [$gate getLocation] gx gy
        set master [$gate getMaster]
        set gx [expr {$gx + [$master getWidth] / 2}]
        set gy [expr {$gy + [$master getHeight] / 2}]
        if {abs($cx - $gx) + abs($cy - $gy) > $move_distance} {
            place_at $gate $cx $cy
            incr moved
        }
        continue
    }
    incr split
    set name [$gate getName]
    set index 0
    foreach part $parts {
        lassign [bank_box $part] cx cy
        if {$index == 0} {
            # the gate keeps the first part and moves to it
            set keep [dict create]
            foreach iterm $part {
                dict set keep [$iterm getId] 1
            }
            place_at $gate $cx $cy
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] ${name}_bank$index]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block ${name}_bank${index}_gclk]
            [$copy findITerm GCLK] connect $net
            foreach iterm $part {
                $iterm disconnect
                $iterm connect $net
            }
            place_at $copy $cx $cy
            incr copies
        }
        incr index
    }
}
global_connect
detailed_placement
puts [format "leaf_banks: %d leaf gates, %d moved to their banks (over %.0f um away), %d banks split into %d more, by %.0f um" \
    [llength $gates] $moved [expr {$move_distance / double($dbu)}] $split $copies [expr {$split_span / double($dbu)}]]
