# ---------------------------------------------------------------------------
# clock_regions.tcl  core_clk below the root, built by script
# ---------------------------------------------------------------------------
# Sourced by flow/lp/clock_trunk.tcl when CLOCK_REGIONS is 1, once the
# trunk, the root and the leaf gates stand, before the tree builder runs.
# The release leaves it off: in run 031 its first build reached the
# registers at up to 4.75 ns on the tree step's estimate (the regional gate
# drove two inverters of 38 fF each at a 0.96 ns edge, and the halving
# feed went nine inverters deep), against 3.37 ns for the builder's tree
# with the cells of one stage, so it was not routed. Run 028 read the builder's tree
# of 2.1 cell by cell: from each regional gate it goes first to the centre of
# the region's registers and then splits in two at each level, 8 to 11
# levels deep in the decoder's region, so that a register 680 um from its
# gate was reached over 1,340 um of wire and nine cells, and the latest
# registers of every region stood behind cells put in to slow them.
#
# Here each region's clock net (the output of its regional gate, and the
# always-on branch) is built as follows:
#   taps     its clock pins are cut into clusters (leaf gates apart from
#            registers and SRAMs), across the longer side at the median, until
#            a cluster holds at most CLOCK_TAP_PINS pins within
#            CLOCK_TAP_SPAN um (half perimeter); a tap cell at the centre of
#            each cluster drives it;
#   feed     from the gate to the taps, the taps are cut in two groups at a
#            time; each group gets an inverter at the point of its bounding
#            box nearest to the cell above, or CLOCK_REACH um on the way
#            there, so that no wire runs out past its loads and back; a cell
#            drives its loads itself once they are at most CLOCK_FANOUT
#            within CLOCK_REACH um in all;
#   balance  on the estimate (2.1's clock wire figures), the latest register
#            below each tap is brought to within CLOCK_BALANCE ns of the
#            latest of all by delay cells at the tap's input, round by round.
# Each tap is an inverter or a buffer, so that every path has an even
# number of inversions. Every cell and net made here is held (dont_touch)
# with the regions' nets and the leaf gates' bank nets, so that the tree
# builder builds only the lane, register and receive clocks.

set block [ord::get_db_block]
set ::clock_dbu [$block getDbUnitsPerMicron]
set tap_pins    $::env(CLOCK_TAP_PINS)
set tap_span    $::env(CLOCK_TAP_SPAN)
set ::clock_reach  $::env(CLOCK_REACH)
set ::clock_fanout $::env(CLOCK_FANOUT)
set balance_tol $::env(CLOCK_BALANCE)
set feed_cell   sky130_fd_sc_hd__clkinv_16
set tap_inv     sky130_fd_sc_hd__clkinv_16
set tap_buf     sky130_fd_sc_hd__buf_16
# delay cells for the balance, with their delay at ss_100C_1v60 into about
# 20 fF from the kit's Liberty (ns), longest first
set pad_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2 1.02
    sky130_fd_sc_hd__clkdlybuf4s25_2 0.61
    sky130_fd_sc_hd__clkdlybuf4s18_2 0.45
    sky130_fd_sc_hd__clkbuf_2        0.31
    sky130_fd_sc_hd__clkbuf_1        0.21
}
set ::clock_region_cells {}
set ::clock_region_nets  {}

proc um {value} { expr {double($value) / $::clock_dbu} }
proc to_dbu {value} { expr {int(round($value * $::clock_dbu))} }

# SRAM outlines with a 5 um halo, which new cells keep out of
set ::clock_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend ::clock_macros [list [expr {[um [$box xMin]] - 5}] [expr {[um [$box yMin]] - 5}] \
                                     [expr {[um [$box xMax]] + 5}] [expr {[um [$box yMax]] + 5}]]
    }
}

# The nearest point outside every SRAM
proc clear_of_macros {x y} {
    foreach box $::clock_macros {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set best [list [expr {$x - $x0}] $x0 $y]
            foreach cand [list [list [expr {$x1 - $x}] $x1 $y] [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]] {
                if {[lindex $cand 0] < [lindex $best 0]} { set best $cand }
            }
            return [lrange $best 1 2]
        }
    }
    list $x $y
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list [um $x] [um $y]
}

proc new_cell {master name x y} {
    lassign [clear_of_macros $x $y] x y
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "clock_regions: cannot make $name"
    }
    set m [$inst getMaster]
    $inst setLocation [expr {[to_dbu $x] - [$m getWidth] / 2}] [expr {[to_dbu $y] - [$m getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::clock_region_cells $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    lappend ::clock_region_nets $net
    return $net
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "clock_regions: no output on [$inst getName]"
}
proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { return $iterm }
    }
    error "clock_regions: no input on [$inst getName]"
}

# items: {x y payload}; bounding box and median cut
proc box_of {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}
proc halves {items} {
    lassign [box_of $items] x0 y0 x1 y1
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}
proc clusters {items most span} {
    lassign [box_of $items] x0 y0 x1 y1
    if {[llength $items] <= $most && ($x1 - $x0) + ($y1 - $y0) <= $span} {
        return [list $items]
    }
    if {[llength $items] < 2} {
        return [list $items]
    }
    lassign [halves $items] a b
    concat [clusters $a $most $span] [clusters $b $most $span]
}
proc centre {items} {
    set n [llength $items]
    list [expr {[tcl::mathop::+ {*}[lmap i $items {lindex $i 0}]] / $n}] \
         [expr {[tcl::mathop::+ {*}[lmap i $items {lindex $i 1}]] / $n}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
# The point of the items' box nearest to p, and a point at most reach um
# from p towards it (along x first when x is the longer leg)
proc toward {p items reach} {
    lassign [box_of $items] x0 y0 x1 y1
    lassign $p px py
    set tx [expr {min(max($px, $x0), $x1)}]
    set ty [expr {min(max($py, $y0), $y1)}]
    set dx [expr {$tx - $px}]
    set dy [expr {$ty - $py}]
    set d  [expr {abs($dx) + abs($dy)}]
    if {$d <= $reach} {
        return [list $tx $ty]
    }
    if {abs($dx) >= abs($dy)} {
        set step_x [expr {min(abs($dx), $reach)}]
        set step_y [expr {$reach - $step_x}]
    } else {
        set step_y [expr {min(abs($dy), $reach)}]
        set step_x [expr {$reach - $step_y}]
    }
    list [expr {$px + ($dx < 0 ? -$step_x : $step_x)}] [expr {$py + ($dy < 0 ? -$step_y : $step_y)}]
}

# Feed: connect the taps (items {x y {tap_record}}) below net, driven from
# point p, with 'odd' inversions so far; each tap record gets its parity.
set ::feed_count 0
proc feed {region net p items odd} {
    set total 0.0
    foreach item $items { set total [expr {$total + [distance $p $item]}] }
    if {[llength $items] <= $::clock_fanout && $total <= $::clock_reach} {
        foreach item $items {
            set record [lindex $item 2]
            dict set ::tap_parity [dict get $record name] $odd
            dict set ::tap_net [dict get $record name] $net
        }
        return
    }
    set near [tcl::mathfunc::min {*}[lmap item $items {distance $p $item}]]
    if {$near > $::clock_reach || [llength $items] == 1} {
        set groups [list $items]
    } else {
        set groups [halves $items]
    }
    foreach group $groups {
        set q [toward $p $group $::clock_reach]
        # a group around p gets its cell towards its centre
        if {[distance $p $q] < 0.1 * $::clock_reach} {
            set c [centre $group]
            set d [distance $p $c]
            if {$d > 0} {
                set f [expr {min(1.0, 0.5 * $::clock_reach / $d)}]
                set q [list [expr {[lindex $p 0] + $f * ([lindex $c 0] - [lindex $p 0])}] \
                            [expr {[lindex $p 1] + $f * ([lindex $c 1] - [lindex $p 1])}]]
            }
        }
        set name clk_${region}_f[incr ::feed_count]
        set inst [new_cell $::feed_cell_name $name {*}$q]
        [input_iterm $inst] connect $net
        set out [new_net ${name}_n]
        [output_iterm $inst] connect $out
        feed $region $out $q $group [expr {!$odd}]
    }
}

set ::feed_cell_name $feed_cell
set ::tap_parity {}
set ::tap_net {}
set taps {}

# The roots: each regional gate's output, and the always-on branch
set roots {}
foreach name {port0 port1 port2 port3 dec rpt} {
    set gate [$block findInst u_clock_control.u_gate_$name.u_cell]
    if {$gate eq "NULL"} { error "clock_regions: no regional gate u_gate_$name" }
    lappend roots $name [[$gate findITerm GCLK] getNet]
}
# the always-on buffer that flow/clock_trunk.tcl put in
if {![info exists always_on_buffer]} { error "clock_regions: no always-on buffer from the trunk script" }
set always_on [$block findInst [get_full_name $always_on_buffer]]
if {$always_on eq "NULL"} { error "clock_regions: no always-on buffer" }
lappend roots on [[output_iterm $always_on] getNet]

set bank_nets {}
foreach {region net} $roots {
    set root_inst [[$net getFirstOutput] getInst]
    lassign [pin_xy [$net getFirstOutput]] rx ry
    set gates {}
    set others {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lassign [pin_xy $iterm] x y
        if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
            lappend gates [list $x $y $iterm]
            set bank [[$inst findITerm GCLK] getNet]
            if {$bank ne "NULL"} { lappend bank_nets $bank }
        } else {
            lappend others [list $x $y $iterm]
        }
    }
    set index 0
    foreach kind {g r} members [list $gates $others] {
        if {![llength $members]} continue
        foreach cluster [clusters $members $tap_pins $tap_span] {
            set name clk_${region}_t[incr index]$kind
            lassign [centre $cluster] cx cy
            set record [dict create name $name pins [lmap c $cluster {lindex $c 2}] x $cx y $cy region $region]
            lappend taps [list $cx $cy $record]
        }
    }
    set region_taps [lmap t $taps {expr {[dict get [lindex $t 2] region] eq $region ? $t : [continue]}}]
    # the root's loads leave the net and are taken over by the taps
    foreach t $region_taps {
        foreach iterm [dict get [lindex $t 2] pins] { $iterm disconnect }
    }
    feed $region $net [list $rx $ry] $region_taps 0
}

# Tap cells, inverting where the feed above has an odd number of inverters
set tap_insts {}
foreach t $taps {
    set record [lindex $t 2]
    set name [dict get $record name]
    set odd [dict get $::tap_parity $name]
    set inst [new_cell [expr {$odd ? $tap_inv : $tap_buf}] $name [dict get $record x] [dict get $record y]]
    [input_iterm $inst] connect [dict get $::tap_net $name]
    set out [new_net ${name}_n]
    [output_iterm $inst] connect $out
    foreach iterm [dict get $record pins] { $iterm connect $out }
    dict set tap_insts $name $inst
}
global_connect
detailed_placement

# ---------------------------------------------------------------------------
# Balance
# ---------------------------------------------------------------------------
# The latest register below each tap, through leaf gates
proc tap_latest {inst} {
    set latest 0.0
    set nets [list [[output_iterm $inst] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[string match sky130_fd_sc_hd__sdlclkp_* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                set next [[$load findITerm GCLK] getNet]
                if {$next ne "NULL"} { lappend nets $next }
                continue
            }
            set value [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
            if {$value ne "" && $value > $latest} { set latest $value }
        }
    }
    return $latest
}

set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_rc.tcl]
set pads 0
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set latest {}
    dict for {name inst} $tap_insts {
        set value [tap_latest $inst]
        if {$value <= 0} { error "clock_regions: no clock arrival below $name" }
        dict set latest $name $value
    }
    set target [tcl::mathfunc::max {*}[dict values $latest]]
    set earliest [tcl::mathfunc::min {*}[dict values $latest]]
    puts [format "clock_regions: round %d, taps' latest registers %.3f to %.3f ns (estimate)" $round $earliest $target]
    set added 0
    dict for {name inst} $tap_insts {
        set need [expr {$target - $balance_tol / 2.0 - [dict get $latest $name]}]
        if {$need <= $balance_tol / 2.0} continue
        set chosen ""
        foreach {cell delay} $pad_cells {
            if {$delay <= $need} { set chosen $cell; break }
        }
        if {$chosen eq ""} continue
        set input [input_iterm $inst]
        set above [$input getNet]
        lassign [pin_xy $input] x y
        set pad [new_cell $chosen clk_pad[incr pads] $x $y]
        $input disconnect
        [input_iterm $pad] connect $above
        set net [new_net clk_pad${pads}_n]
        [output_iterm $pad] connect $net
        $input connect $net
        incr added
    }
    if {!$added} break
    global_connect
    detailed_placement
}

foreach inst $::clock_region_cells {
    $inst setPlacementStatus FIRM
    set_dont_touch [sta::db_to_sta_inst $inst]
}
foreach net [concat $::clock_region_nets [lmap {r n} $roots {set n}] $bank_nets] {
    set_dont_touch [sta::db_to_sta_net $net]
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
puts [format "clock_regions: %d taps, %d feed cells, %d delay cells; the taps' latest registers %.3f to %.3f ns" \
    [dict size $tap_insts] $::feed_count $pads $earliest $target]
