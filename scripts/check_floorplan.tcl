# ---------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ---------------------------------------------------------------------------
# Run by the layout tool on the DEF named in CHECK_DEF.

set def_file    $::env(CHECK_DEF)
set build_dir   [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "build/brx"}]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set platform    $::env(FLOW_HOME)/platforms/sky130hd

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $build_dir/views/$sram_master.lef
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc um {value} { expr {double($value) / $::dbu} }

proc verdict {name passed detail} {
    if {$passed} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr ::failures
    }
}

# Settings of the flow, as make would read them.
proc flow_setting {name} {
    set channel [open flow/config.mk r]
    set text [read $channel]
    close $channel
    if {[regexp -line "^export\\s+$name\\s*=\\s*(\\S+)" $text -> value]} {
        return $value
    }
    return ""
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

# ---------------------------------------------------------------------------
# Utilization and aspect ratio
# ---------------------------------------------------------------------------
set area_report $build_dir/synth/synth_area.rpt
if {[file exists $area_report]} {
    set channel [open $area_report r]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} { set synth([lindex $line 0]) [lindex $line 1] }
    }
    close $channel
    set start [expr {($synth(cell_area_um2) + $synth(macro_area_um2)) / ($core_width * $core_height)}]
    # A release that shrinks the netlist inside a frozen outline starts
    # below 45%, by at most the least change that its floorplan allows.
    if {[info exists ::env(FROZEN_LEAST_CHANGE)] && $::env(FROZEN_LEAST_CHANGE) ne ""} {
        set lowest [expr {0.45 * (1.0 + $::env(FROZEN_LEAST_CHANGE)) - 0.005}]
        verdict start_utilization [expr {$start >= $lowest && $start <= 0.455}] \
            [format "%.4f (0.45 wanted, down to %.4f in the frozen outline)" $start $lowest]
    } else {
        verdict start_utilization [expr {abs($start - 0.45) <= 0.005}] [format "%.4f (0.45 wanted)" $start]
    }
} else {
    verdict start_utilization 0 "no $area_report"
}
set aspect [expr {$core_width / $core_height}]
verdict aspect_ratio [expr {$aspect >= 1.9 && $aspect <= 2.1}] [format "%.3f (2:1 wanted)" $aspect]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER}} {
        set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
puts [format "INFO  placed_utilization     %.4f" [expr {$placed_area / ($core_width * $core_height)}]]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        dict set srams [lindex [split [$inst getName] ./] 0] $inst
    }
}
set wanted_orient {
    u_port0_ram_a MX u_port0_ram_b MX u_port1_ram_a MX u_port1_ram_b MX
    u_port2_ram_a R0 u_port2_ram_b R0 u_port3_ram_a R0 u_port3_ram_b R0
    u_rng_ram R0
}
dict for {wrapper orient} $wanted_orient {
    if {![dict exists $srams $wrapper]} {
        verdict orientation/$wrapper 0 "missing"
        continue
    }
    set inst [dict get $srams $wrapper]
    set top [um [[$inst getBBox] yMax]]
    set grid_offset [expr {fmod($top - 1.5 + 6.9 * 1000, 6.9)}]
    verdict orientation/$wrapper [expr {[$inst getOrient] eq $orient}] "[$inst getOrient] ($orient wanted)"
    verdict row_grid/$wrapper [expr {$grid_offset < 0.01 || $grid_offset > 6.89}] [format "top edge %.3f um" $top]
}

# ---------------------------------------------------------------------------
# Rows and bands
# ---------------------------------------------------------------------------
# u_rng_ram is the fifth column of the south row, one channel east of
# u_port3_ram_b, so that no SRAM stands in the centre band. That channel is
# 50 um wide, or as wide as CHECK_RNG_CHANNEL gives.
proc sram_um {wrapper} {
    set box [[dict get $::srams $wrapper] getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {[dict exists $srams u_rng_ram] && [dict exists $srams u_port3_ram_b] && [dict exists $srams u_port2_ram_a] && [dict exists $srams u_port0_ram_a]} {
    lassign [sram_um u_rng_ram] rng_x0 rng_y0
    lassign [sram_um u_port3_ram_b] - row_y0 row_x1
    set gap [expr {$rng_x0 - $row_x1}]
    set rng_channel [expr {[info exists ::env(CHECK_RNG_CHANNEL)] ? $::env(CHECK_RNG_CHANNEL) : 50.0}]
    verdict position/u_rng_ram [expr {abs($rng_y0 - $row_y0) < 0.01 && abs($gap - $rng_channel) < 0.5}] \
        [format "at %.2f %.2f, %.2f um east of u_port3_ram_b" $rng_x0 $rng_y0 $gap]

    lassign [sram_um u_port2_ram_a] - - - centre_bottom
    lassign [sram_um u_port0_ram_a] - centre_top - north_top
    set inside {}
    dict for {wrapper inst} $srams {
        lassign [sram_um $wrapper] - y0 - y1
        if {$y0 < $centre_top - 0.01 && $y1 > $centre_bottom + 0.01} { lappend inside $wrapper }
    }
    verdict centre_band/open [expr {![llength $inside]}] \
        [expr {[llength $inside] ? "holds $inside" : [format "%.1f um, no SRAM between the rows" [expr {$centre_top - $centre_bottom}]]}]

    # Each outer band must at least hold the 12 um row cut and the 20 um
    # driver windows in front of its write faces.
    set south_band [expr {$row_y0 - [um [$core yMin]]}]
    set north_band [expr {[um [$core yMax]] - $north_top}]
    verdict bands/south [expr {$south_band >= 32.0}] [format "%.2f um" $south_band]
    verdict bands/north [expr {$north_band >= 32.0}] [format "%.2f um" $north_band]
} else {
    verdict position/u_rng_ram 0 "u_rng_ram, u_port3_ram_b, u_port2_ram_a or u_port0_ram_a missing"
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
# Every channel beside an SRAM in a row, and east of a row that ends near the
# core edge, is mostly under soft blockages, and the space in front of each
# side-face pin is open.
set blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}

proc covered_area {x0 y0 x1 y1} {
    set area 0.0
    foreach rect $::blockages {
        lassign $rect bx0 by0 bx1 by1
        set width  [expr {min($x1, $bx1) - max($x0, $bx0)}]
        set height [expr {min($y1, $by1) - max($y0, $by0)}]
        if {$width > 0 && $height > 0} {
            set area [expr {$area + $width * $height}]
        }
    }
    return $area
}

proc blocked {x y} {
    foreach rect $::blockages {
        lassign $rect bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} { return 1 }
    }
    return 0
}

set rows {}
dict for {wrapper inst} $srams {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}
set channels {}
dict for {row_y row} $rows {
    set row [lsort -real -index 0 $row]
    lassign [lindex $row 0] x0 x1 y0 y1
    lappend channels [list west_[format %.0f $y0] [um [$core xMin]] $y0 $x0 $y1]
    for {set i 1} {$i < [llength $row]} {incr i} {
        lassign [lindex $row [expr {$i - 1}]] - left_edge
        lassign [lindex $row $i] right_edge
        lappend channels [list channel_[format %.0f $left_edge]_[format %.0f $y0] $left_edge $y0 $right_edge $y1]
    }
    lassign [lindex $row end] - row_right
    if {[um [$core xMax]] - $row_right < 100.0} {
        lappend channels [list east_[format %.0f $y0] $row_right $y0 [um [$core xMax]] $y1]
    }
}
foreach channel $channels {
    lassign $channel name x0 y0 x1 y1
    set share [expr {[covered_area $x0 $y0 $x1 $y1] / (($x1 - $x0) * ($y1 - $y0))}]
    verdict keepout/$name [expr {$share >= 0.6}] [format "%.0f%% under soft blockages" [expr {100 * $share}]]
}

set closed {}
dict for {wrapper inst} $srams {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        if {[$pin xMin] <= [$box xMin] + 10} {
            set x [expr {[um [$box xMin]] - 5.0}]
        } elseif {[$pin xMax] >= [$box xMax] - 10} {
            set x [expr {[um [$box xMax]] + 5.0}]
        } else {
            continue
        }
        if {[blocked $x $y]} {
            lappend closed $wrapper/[[$iterm getMTerm] getName]
        }
    }
}
verdict keepout_windows [expr {[llength $closed] == 0}] \
    [expr {[llength $closed] ? "blocked in front of [lrange $closed 0 3]" : "side-face pins admit their drivers"}]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
proc pin_place {bterm} {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set die $::die
        set edges [list \
            left   [expr {$x - [um [$die xMin]]}] \
            right  [expr {[um [$die xMax]] - $x}] \
            bottom [expr {$y - [um [$die yMin]]}] \
            top    [expr {[um [$die yMax]] - $y}]]
        set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
        return [list $edge $x $y]
    }
    return [list none 0 0]
}

set interfaces {
    lane0    {rx_clk0 rx0_*}                left
    lane1    {rx_clk1 rx1_*}                left
    lane2    {rx_clk2 rx2_*}                left
    lane3    {rx_clk3 rx3_*}                left
    mac      {mac_*}                        right
    dba      {dba_* mpcp_time*}             right
    register {reg_*}                        bottom
    core     {core_clk core_rst_n}          bottom
    scan     {scan_*}                       top
}
set die_middle_x [expr {([um [$die xMin]] + [um [$die xMax]]) / 2}]
foreach {name patterns edge} $interfaces {
    set wrong {}
    set ys {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { set matched 1 }
        }
        if {!$matched} continue
        lassign [pin_place $bterm] side x y
        lappend ys $y
        dict set place $name [$bterm getName] [list $x $y]
        if {$side ne $edge} {
            lappend wrong "[$bterm getName] on $side"
        }
    }
    verdict pins/$name [expr {[llength $ys] && ![llength $wrong]}] \
        [expr {[llength $wrong] ? [lrange $wrong 0 2] : "[llength $ys] pins on the $edge edge"}]
    set span($name) [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
foreach {upper lower} {lane0 lane1 lane1 lane2 lane2 lane3 mac dba} {
    verdict pins/$upper/above_$lower [expr {[lindex $span($upper) 0] > [lindex $span($lower) 1]}] \
        [format "%.1f over %.1f um" [lindex $span($upper) 0] [lindex $span($lower) 1]]
}
set register_x {}
dict for {port xy} [dict get $place register] { lappend register_x [lindex $xy 0] }
verdict pins/register/east [expr {[tcl::mathfunc::min {*}$register_x] > $die_middle_x}] \
    [format "westmost at %.1f um" [tcl::mathfunc::min {*}$register_x]]
if {[dict exists $srams u_port2_ram_b] && [dict exists $srams u_port3_ram_a]} {
    set clock_x [lindex [dict get $place core core_clk] 0]
    set left  [um [[[dict get $srams u_port2_ram_b] getBBox] xMax]]
    set right [um [[[dict get $srams u_port3_ram_a] getBBox] xMin]]
    verdict pins/core_clk [expr {$clock_x > $left && $clock_x < $right}] \
        [format "at %.1f um, channel %.1f to %.1f um" $clock_x $left $right]
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[string match sky130_fd_sc_hd__sdlclkp* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        if {[llength $inputs] != 1} { return "" }
        set net [lindex $inputs 0]
    }
    return ""
}

# The scan inputs and lockup latches that a net feeds, through buffers and
# inverters, and whether it reaches the chain's scan_out port.
proc next_elements {net scan_out} {
    set found {}
    set reached 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $scan_out] >= 0} {
            set reached 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set pin    [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match sky130_fd_sc_hd__dlxtn* $master])} {
                lappend found $inst
            } elseif {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return [list $found $reached]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
set lengths {}
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
    set problem ""
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
        verdict scan/chain$chain 0 "scan_in or scan_out port missing or unconnected"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set clock ""
    set latched 0
    set last ""
    while 1 {
        lassign [next_elements $net "scan_out\[$chain\]"] next reached
        if {$reached && ![llength $next]} break
        if {[llength $next] != 1 || $reached} {
            set problem "[llength $next] scan loads after [$net getName]"
            break
        }
        set inst [lindex $next 0]
        if {[string match sky130_fd_sc_hd__dlxtn* [[$inst getMaster] getName]]} {
            set latched 1
        } else {
            set flop_clock [clock_root [[$inst findITerm CLK] getNet]]
            if {$clock ne "" && $flop_clock ne $clock && !$latched} {
                set problem "clock changes from $clock to $flop_clock at [$inst getName] without a lockup latch"
                break
            }
            set clock $flop_clock
            set latched 0
            set last $inst
            incr length
        }
        set net [[$inst findITerm Q] getNet]
        if {$length > $scan_flops} {
            set problem "loop"
            break
        }
    }
    if {$problem eq "" && $last ne "" && [string match *sync_stage1* [$last getName]]} {
        set problem "ends on synchronizer first stage [$last getName]"
    }
    if {$problem eq "" && $length == 0} {
        set problem "no flip-flops"
    }
    verdict scan/chain$chain [expr {$problem eq ""}] [expr {$problem eq "" ? "$length flip-flops" : $problem}]
    lappend lengths $length
    incr chained $length
}
verdict scan/coverage [expr {$chained == $scan_flops && $scan_flops > 0}] "$chained of $scan_flops scan flip-flops on chains"
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict scan/balance [expr {$longest - $shortest <= max(2, 0.02 * $longest)}] "lengths $shortest to $longest"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
verdict layers/settings [expr {[flow_setting MIN_ROUTING_LAYER] eq "met1" && [flow_setting MAX_ROUTING_LAYER] eq "met4"}] \
    "signals on [flow_setting MIN_ROUTING_LAYER] to [flow_setting MAX_ROUTING_LAYER]"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer met4] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            lappend high [$net getName]
            break
        }
    }
}
verdict layers/signals [expr {[llength $high] == 0}] \
    [expr {[llength $high] ? "above met4: [lrange $high 0 3]" : "no signal pin or wire above met4"}]

# ---------------------------------------------------------------------------
# Supply entry points
# ---------------------------------------------------------------------------
# CHECK_STRAP_ENDS names a sign-off configuration whose power sources are the
# strap ends of a released layout, where a chip's grid meets the block. When
# it is given, every source must lie on a met5 strap of its net that ends on
# the core edge there, and no other strap may end on the west or east edge.
if {[info exists ::env(CHECK_STRAP_ENDS)]} {
    set channel [open $::env(CHECK_STRAP_ENDS) r]
    set text [read $channel]
    close $channel
    set sources {}
    set net ""
    foreach line [split $text \n] {
        if {[regexp {^sources\.(\w+)\s*=} $line -> name]} {
            set net $name
        } elseif {[regexp {^\]} $line]} {
            set net ""
        } elseif {$net ne "" && [regexp {\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $line -> layer x y]} {
            lappend sources [list $net $layer $x $y]
        }
    }

    set core_left  [um [$core xMin]]
    set core_right [um [$core xMax]]
    set straps {}
    foreach net_name [lsort -unique [lmap source $sources {lindex $source 0}]] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
                set x0 [um [$box xMin]]
                set x1 [um [$box xMax]]
                if {$x0 > $core_left + 0.01 && $x1 < $core_right - 0.01} continue
                lappend straps [list $net_name $x0 [um [$box yMin]] $x1 [um [$box yMax]]]
            }
        }
    }

    # Each source on a strap of its net that reaches the edge beside it
    set missing {}
    set used {}
    foreach source $sources {
        lassign $source net layer x y
        set edge_x [expr {$x < ($core_left + $core_right) / 2 ? $core_left : $core_right}]
        set found -1
        foreach strap $straps k [lsearch -all $straps *] {
            lassign $strap strap_net x0 y0 x1 y1
            if {$strap_net eq $net && $layer eq "met5" && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1
                && $edge_x >= $x0 - 0.01 && $edge_x <= $x1 + 0.01 && abs(($y0 + $y1) / 2 - $y) < 0.01} {
                set found $k
                break
            }
        }
        if {$found < 0} {
            lappend missing [format "%s %s %.2f %.2f" $net $layer $x $y]
        } else {
            dict lappend used $found [expr {$edge_x == $core_left ? "west" : "east"}]
        }
    }

    # No strap end on the west or east edge beyond those of the sources
    set extra {}
    foreach strap $straps k [lsearch -all $straps *] {
        lassign $strap net x0 y0 x1 y1
        set ends [expr {[dict exists $used $k] ? [dict get $used $k] : {}}]
        if {$x0 <= $core_left + 0.01 && "west" ni $ends} {
            lappend extra [format "%s west %.2f" $net [expr {($y0 + $y1) / 2}]]
        }
        if {$x1 >= $core_right - 0.01 && "east" ni $ends} {
            lappend extra [format "%s east %.2f" $net [expr {($y0 + $y1) / 2}]]
        }
    }
    verdict strap_ends/sources [expr {[llength $sources] > 0 && ![llength $missing]}] \
        [expr {[llength $missing] ? "[llength $missing] off their straps, such as [lindex $missing 0]" : \
            "[llength $sources] sources of [file tail $::env(CHECK_STRAP_ENDS)] on met5 strap ends"}]
    verdict strap_ends/others [expr {![llength $extra]}] \
        [expr {[llength $extra] ? "[llength $extra] strap ends not among the sources, such as [lindex $extra 0]" : \
            "no other strap ends on the west or east core edge"}]
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$failures} {
    puts "check_floorplan: $failures checks failed on $def_file"
    exit 1
}
puts "check_floorplan: all checks passed on $def_file"
