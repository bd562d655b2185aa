# ---------------------------------------------------------------------------
# clock_balance.tcl  Early core_clk regions brought later, after the tree
# ---------------------------------------------------------------------------
# Sourced by flow/lp/post_cts.tcl before timing repair. The tree builder
# leaves some regions well ahead of the rest: in run 028 (set-up R7) the
# registers of u_gate_port2 and u_gate_port0 arrived from 2.766 and
# 2.866 ns at ss_100C_1v60 routed, the latest register of all at 3.435 ns,
# so that the skew (0.669 ns) broke its 0.6 ns limit while each of these
# regions had room below the latest.
#
# On 2.1's clock wire figures, a region whose earliest register lies more
# than CLOCK_REGION_SKEW ns before the latest register of core_clk gets one
# cell between its regional gate and the tree below, chosen from the list
# below as the one that brings its earliest register nearest to that limit
# without taking its latest register past the latest of all. Each cell is
# tried on the estimate and taken out again if it is not the one chosen.

set block [ord::get_db_block]
set aim   $::env(CLOCK_REGION_SKEW)
set balance_cells {
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}

# Earliest and latest register clock pin behind a net, through buffers,
# inverters and clock gates
proc region_span {net} {
    set low  1e9
    set high -1e9
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sky130_fd_sc_hd__(s?dlclkp|clkbuf|buf|clkinv|inv|clkdlybuf4s\d+|bufinv|bufbuf)_\d+$} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
                continue
            }
            set value [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
            if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
                error "clock_balance: no clock arrival at [$inst getName]/[[$iterm getMTerm] getName]"
            }
            set low  [expr {min($low, $value)}]
            set high [expr {max($high, $value)}]
        }
    }
    list $low $high
}

set ::regions {}
foreach name {port0 port1 port2 port3 dec rpt} {
    set gate [$block findInst u_clock_control.u_gate_$name.u_cell]
    if {$gate eq "NULL"} { error "clock_balance: no regional gate u_gate_$name" }
    dict set ::regions $name $gate
}
set ::always_on_net ""
foreach inst [$block getInsts] {
    if {[string match clock_always_on* [$inst getName]]} {
        set ::always_on_net [[$inst findITerm X] getNet]
    }
}
if {$::always_on_net eq ""} { error "clock_balance: no always-on buffer" }

source [file join [file dirname [info script]] clock_rc.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc spans {} {
    set result {}
    dict for {name gate} $::regions {
        dict set result $name [region_span [[$gate findITerm GCLK] getNet]]
    }
    dict set result on [region_span $::always_on_net]
    return $result
}
proc latest_of {spans} {
    tcl::mathfunc::max {*}[lmap {name span} $spans {lindex $span 1}]
}

set spans  [spans]
set latest [latest_of $spans]
set added  0
dict for {name gate} $::regions {
    lassign [dict get $spans $name] low high
    if {$low >= $latest - $aim} continue
    set gclk [$gate findITerm GCLK]
    set below [$gclk getNet]
    unset_dont_touch [sta::db_to_sta_inst $gate]
    lassign [$gate getLocation] x y
    set best ""
    set best_low $low
    foreach cell $balance_cells {
        # try the cell between the gate and the tree
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_balance_$name]
        $pad setLocation $x [expr {$y + [[$gate getMaster] getHeight]}]
        $pad setPlacementStatus PLACED
        set above [odb::dbNet_create $block clock_balance_${name}_in]
        $above setSigType CLOCK
        $gclk disconnect
        $gclk connect $above
        [$pad findITerm A] connect $above
        [$pad findITerm X] connect $below
        estimate_parasitics -placement
        lassign [region_span $below] new_low new_high
        # and out again
        $gclk disconnect
        $gclk connect $below
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $above
        if {$new_high <= $latest && abs($new_low - ($latest - $aim)) < abs($best_low - ($latest - $aim))} {
            set best $cell
            set best_low $new_low
            set best_high $new_high
        }
    }
    if {$best eq ""} {
        set_dont_touch [sta::db_to_sta_inst $gate]
        puts [format "clock_balance: %s %.3f to %.3f ns, no cell fits under the latest %.3f ns" $name $low $high $latest]
        continue
    }
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $best] clock_balance_$name]
    $pad setLocation $x [expr {$y + [[$gate getMaster] getHeight]}]
    $pad setPlacementStatus PLACED
    set above [odb::dbNet_create $block clock_balance_${name}_in]
    $above setSigType CLOCK
    $gclk disconnect
    $gclk connect $above
    [$pad findITerm A] connect $above
    [$pad findITerm X] connect $below
    set_dont_touch [sta::db_to_sta_inst $gate]
    incr added
    puts [format "clock_balance: %s %.3f to %.3f ns, with %s %.3f to %.3f ns (latest of core_clk %.3f ns)" \
        $name $low $high $best $best_low $best_high $latest]
}
if {$added} {
    global_connect
    detailed_placement
    foreach name [dict keys $::regions] {
        set pad [$block findInst clock_balance_$name]
        if {$pad ne "NULL"} {
            set_dont_touch [sta::db_to_sta_inst $pad]
        }
    }
}
estimate_parasitics -placement
set spans [spans]
set low  [tcl::mathfunc::min {*}[lmap {name span} $spans {lindex $span 0}]]
puts [format "clock_balance: %d regions delayed; core_clk registers %.3f to %.3f ns on the estimate" $added $low [latest_of $spans]]
