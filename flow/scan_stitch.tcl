# ---------------------------------------------------------------------------
# scan_stitch.tcl  Sixteen scan chains stitched by location
# ---------------------------------------------------------------------------

# The flow sources this file inside a procedure, so shared names are global.
global block flops

set block       [ord::get_db_block]
set db          [ord::get_db]
set dbu         [$block getDbUnitsPerMicron]
set chain_count 16
set main_clock  core_clk
set lockup      [$db findMaster sky130_fd_sc_hd__dlxtn_1]

# ---------------------------------------------------------------------------
# Scan flip-flops and their clocks
# ---------------------------------------------------------------------------
# The clock of a flip-flop is the port reached by walking back through clock
# gates, buffers and inverters.
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match sky130_fd_sc_hd__sdlclkp* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [lindex $inputs 0]
    }
    return ""
}

proc drives_port {net} {
    expr {[llength [$net getBTerms]] > 0}
}

set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__sdf[xrs]tp_\d+$} [[$inst getMaster] getName]]} continue
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "scan_stitch: no clock port found for [$inst getName]"
    }
    set box [$inst getBBox]
    dict set flops [$inst getName] [dict create \
        inst  $inst \
        clock $clock \
        x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        first [string match *sync_stage1* [$inst getName]]]
}

# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------
# A synchronizer's first stage travels with its second stage, so that it
# feeds nothing but that flip-flop and never ends a chain.
proc second_stage {name} {
    set found {}
    foreach iterm [[[[dict get $::flops $name inst] findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] ne "D"} continue
        set load [[$iterm getInst] getName]
        if {[dict exists $::flops $load]} {
            lappend found $load
        }
    }
    if {[llength $found] == 1} {
        return [lindex $found 0]
    }
    return ""
}

set units {}
set paired {}
dict for {name flop} $flops {
    if {![dict get $flop first]} continue
    set second [second_stage $name]
    if {$second ne ""} {
        dict set paired $name 1
        dict set paired $second 1
        lappend units [list $name $second]
    }
}
dict for {name flop} $flops {
    if {![dict exists $paired $name]} {
        lappend units [list $name]
    }
}

proc unit_clock {unit} { dict get $::flops [lindex $unit 0] clock }
proc unit_x {unit} { dict get $::flops [lindex $unit 0] x }
proc unit_y {unit} { dict get $::flops [lindex $unit 0] y }
proc unit_size {units} {
    set size 0
    foreach unit $units { incr size [llength $unit] }
    return $size
}
proc centre {units} {
    set x 0.0
    set y 0.0
    foreach unit $units {
        set x [expr {$x + [unit_x $unit]}]
        set y [expr {$y + [unit_y $unit]}]
    }
    list [expr {$x / [llength $units]}] [expr {$y / [llength $units]}]
}

set by_clock {}
foreach unit $units {
    dict lappend by_clock [unit_clock $unit] $unit
}
if {![dict exists $by_clock $main_clock]} {
    error "scan_stitch: no flip-flop on $main_clock"
}

# ---------------------------------------------------------------------------
# Chain lengths and the other clocks
# ---------------------------------------------------------------------------
# Every chain starts and ends on core_clk, so that the scan ports are timed
# on one clock. The flip-flops of each other clock form a segment inside one
# chain, split over neighbouring chains where it is too long, and a lockup
# latch sits at each change of clock.
set total [dict size $flops]
set base  [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$base + ($chain < $extra)}]
}

set die       [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set segment_limit [expr {$base - 4}]

set segments {}
dict for {clock clock_units} $by_clock {
    if {$clock eq $main_clock} continue
    set clock_units [lsort -command {apply {{a b} {expr {[unit_y $b] - [unit_y $a] > 0 ? 1 : -1}}}} $clock_units]
    set piece {}
    foreach unit $clock_units {
        if {[unit_size $piece] + [llength $unit] > $segment_limit} {
            lappend segments $piece
            set piece {}
        }
        lappend piece $unit
    }
    lappend segments $piece
}

set segment_of {}
foreach segment $segments {
    lassign [centre $segment] centre_x
    set wanted [expr {min($chain_count - 1, int($centre_x / $die_width * $chain_count))}]
    set chosen -1
    for {set step 0} {$step < $chain_count && $chosen < 0} {incr step} {
        foreach chain [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
            if {$chain >= 0 && $chain < $chain_count && ![dict exists $segment_of $chain]} {
                set chosen $chain
                break
            }
        }
    }
    if {$chosen < 0} {
        error "scan_stitch: more clock segments than chains"
    }
    dict set segment_of $chosen $segment
}

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------
# Core flip-flops are cut into vertical strips from west to east, one strip a
# chain. A chain snakes through columns about 30 um wide, south down the first
# and north up the next, and an even number of columns brings both ends back
# near the scan pins on the north edge.
proc snake_order {units} {
    set units [lsort -command {apply {{a b} {expr {[unit_x $a] < [unit_x $b] ? -1 : 1}}}} $units]
    set left    [unit_x [lindex $units 0]]
    set width   [expr {max(1.0, [unit_x [lindex $units end]] - $left)}]
    set columns [expr {max(2, 2 * round($width / 60.0))}]
    set keyed {}
    foreach unit $units {
        set column [expr {min($columns - 1, int(([unit_x $unit] - $left) / $width * $columns))}]
        set key [expr {$column % 2 ? [unit_y $unit] : -[unit_y $unit]}]
        lappend keyed [list $column $key $unit]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}

set core_units [lsort -command {apply {{a b} {expr {[unit_x $a] < [unit_x $b] ? -1 : 1}}}} \
    [dict get $by_clock $main_clock]]
set chains {}
set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set segment {}
    if {[dict exists $segment_of $chain]} {
        set segment [dict get $segment_of $chain]
    }
    set wanted [expr {[lindex $lengths $chain] - [unit_size $segment]}]
    set strip {}
    while {$next < [llength $core_units] && ([unit_size $strip] < $wanted || $chain == $chain_count - 1)} {
        lappend strip [lindex $core_units $next]
        incr next
    }
    if {[llength $strip] < 2} {
        error "scan_stitch: chain $chain has too few core_clk flip-flops"
    }

    set order [snake_order $strip]

    if {[llength $segment]} {
        lassign [centre $segment] centre_x centre_y
        set best 1
        set best_distance 1e12
        for {set k 1} {$k < [llength $order]} {incr k} {
            set unit [lindex $order [expr {$k - 1}]]
            set distance [expr {abs([unit_x $unit] - $centre_x) + abs([unit_y $unit] - $centre_y)}]
            if {$distance < $best_distance} {
                set best $k
                set best_distance $distance
            }
        }
        set entry_y [unit_y [lindex $order [expr {$best - 1}]]]
        set segment [snake_order $segment]
        if {$entry_y < $centre_y} {
            set segment [lreverse $segment]
        }
        set order [concat [lrange $order 0 [expr {$best - 1}]] $segment [lrange $order $best end]]
    }

    set names [concat {*}$order]

    # The last flip-flop drives scan_out, so it must not drive a port already.
    set tail [expr {[llength $names] - 1}]
    for {set k $tail} {$k > 0} {incr k -1} {
        set name [lindex $names $k]
        set flop [dict get $flops $name]
        set q_net [[[dict get $flop inst] findITerm Q] getNet]
        if {[dict get $flop clock] eq $main_clock && ![dict exists $paired $name] && ![drives_port $q_net]} break
    }
    if {$k != $tail} {
        set moved [lindex $names $k]
        set names [linsert [lreplace $names $k $k] end $moved]
    }
    lappend chains $names
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
proc port {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    return $bterm
}

set report {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [port "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set clock $main_clock
    set previous ""
    set hops 0
    foreach name [lindex $chains $chain] {
        set flop [dict get $flops $name]
        set inst [dict get $flop inst]
        if {[dict get $flop clock] ne $clock} {
            # The latch holds the launching clock's bit through its high phase.
            set latch_name scan_lockup_${chain}_$hops
            set latch [odb::dbInst_create $block $lockup $latch_name]
            set latch_net [odb::dbNet_create $block ${latch_name}_q]
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_net
            $latch setLocation [[$previous getBBox] xMin] [[$previous getBBox] yMin]
            $latch setPlacementStatus PLACED
            set net $latch_net
            set clock [dict get $flop clock]
            incr hops
            incr lockups
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [[$inst findITerm Q] getNet]
        set previous $inst
    }

    set scan_out [port "scan_out\[$chain\]"]
    # The tie cell that held scan_out low in the RTL goes with its net.
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        set old_pins [$old_net getITerms]
        if {[llength [$old_net getBTerms]] == 0 && [llength $old_pins] == 1} {
            set tie [[lindex $old_pins 0] getInst]
            odb::dbNet_destroy $old_net
            odb::dbInst_destroy $tie
        }
    }
    $scan_out connect $net
    lappend report [format "%2d %6d %2d" $chain [llength [lindex $chains $chain]] $hops]
}

global_connect

set channel [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $channel "chain length lockups"
puts $channel [join $report \n]
close $channel
puts "scan_stitch: $chain_count chains, [dict size $flops] flip-flops, [expr {[dict size $paired] / 2}] synchronizers kept in order, $lockups lockup latches"
