# ---------------------------------------------------------------------------
# eco1_layout.tcl  Functional ECO 1 on the routed 1.0 database
# ---------------------------------------------------------------------------

set work_dir  $::env(ECO1_WORK)
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set record    [open $work_dir/layout_changes.tsv w]

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ECO1_INPUT)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc note {args} {
    puts $::record [string map {\\ ""} [join $args \t]]
}

# ---------------------------------------------------------------------------
# Functional constraints on the extracted 1.0 wires
# ---------------------------------------------------------------------------
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $work_dir/start_$corner.spef
    read_spef -corner $corner $work_dir/start_$corner.spef
}
set ::clock_tree_built 1
source constraints/brx_func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $work_dir/start_$corner.spef
}

# ---------------------------------------------------------------------------
# The 1.0 layout as it stands
# ---------------------------------------------------------------------------
# Each cell's master and place and each net's pins are kept, so that only
# nets whose pins changed lose their wires, and every 1.0 cell can be held.
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    foreach bterm [$net getBTerms] {
        lappend pins [list PORT [$bterm getName]]
    }
    lsort $pins
}

# Free row space by bins of 40 um, from the fillers that hold it
set bin_size [expr {40 * [$block getDbUnitsPerMicron]}]
set free_space {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict incr free_space [list [expr {[$box xMin] / $bin_size}] [expr {[$box yMin] / $bin_size}]] \
        [expr {[$box dx] * [$box dy]}]
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}
set connections {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        dict set connections [$net getName] [net_pins $net]
    }
}

global_route -start_incremental

# ---------------------------------------------------------------------------
# Patch from the two synthesized netlists
# ---------------------------------------------------------------------------
set scan_enable   [[$block findBTerm scan_en] getNet]
set added         {}
set new_registers {}
set clock_pending {}
set clock_groups  {}
set lost_loads    {}
set removed       {}
set swapped       {}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name in the layout"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco1: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

# The 1.0 database holds names read from the netlist with their brackets
# escaped, and the parasitics and netlist writers only agree on that form. A
# new instance or net takes it too, or extraction leaves its pins unnamed.
proc db_name {name} {
    regsub -all {\\([][])} $name {\1} plain
    return [string map {\[ \\\[ \] \\\]} $plain]
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [db_name $name]]
    }
    return $net
}

proc reference_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$::block findNet $name]
        }
        pin {
            set net [[find_iterm [find_inst $name] $pin] getNet]
        }
        port {
            set net [[$::block findBTerm $name] getNet]
        }
        new {
            set net [new_net $name]
        }
    }
    if {$net eq "NULL"} {
        error "eco1: no net for $reference"
    }
    return $net
}

proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} return
        $iterm disconnect
        lappend ::lost_loads [$old getName]
    }
    $iterm connect $net
}

proc create_cell {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco1: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master [db_name $name]]
    lappend ::added $name
    return $inst
}

proc eco_clock_group {group members} {
    dict set ::clock_groups $group $members
}

proc eco_register_new {name master group q_name} {
    set inst [create_cell $name $master]
    set q_net [new_net $q_name]
    [find_iterm $inst Q] connect $q_net
    [find_iterm $inst SCE] connect $::scan_enable
    [find_iterm $inst SCD] connect $q_net
    lappend ::tapped [list $name SCE]
    lappend ::new_registers $inst
    dict set ::clock_pending [db_name $name] $group
}

# A register whose function changed is rebuilt under its own name with the
# new master's scan version, and keeps its clock, scan and output nets.
proc eco_register_swap {name master_name} {
    set inst [find_inst $name]
    set old_master [[$inst getMaster] getName]
    set kept {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set kept [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] [db_name $name]]
    dict for {pin net} $kept {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            $iterm connect $net
        } else {
            lappend ::lost_loads [$net getName]
        }
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend ::swapped [list $name $old_master $master_name]
}

proc eco_register_clock {name group} {
    set iterm [find_iterm [find_inst $name] CLK]
    lappend ::lost_loads [[$iterm getNet] getName]
    $iterm disconnect
    dict set ::clock_pending [db_name $name] $group
}

# Loads put on a 1.0 net are noted, to be moved later to the nearest net of
# its buffer tree.
set tapped {}

proc eco_cell {name master connections} {
    set inst [create_cell $name $master]
    dict for {pin reference} $connections {
        [find_iterm $inst $pin] connect [reference_net $reference]
        if {[lindex $reference 0] ne "new"} {
            lappend ::tapped [list $name $pin]
        }
    }
}

proc eco_connect {name pin reference} {
    attach [find_iterm [find_inst $name] $pin] [reference_net $reference]
    if {[lindex $reference 0] ne "new"} {
        lappend ::tapped [list $name $pin]
    }
}

proc eco_port {name reference} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    lappend ::lost_loads [$old getName]
    $bterm connect [reference_net $reference]
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# A scan element is a scan flip-flop entered at SCD or a lockup latch
# entered at D. Chains may pass buffers and inverters between elements.
proc is_scan_flop {inst} {
    regexp {^sky130_fd_sc_hd__sdf[xrs]tp_\d+$} [[$inst getMaster] getName]
}

proc is_lockup {inst} {
    regexp {^sky130_fd_sc_hd__dlxtn_\d+$} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d+|dlymetal6s\d+s|inv|bufinv|clkinv|clkinvlp)_\d+$} \
        [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Scan loads of a net: {iterm} of each next element, {port NAME} for scan_out
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SCD" && [is_scan_flop $inst]) || ($pin eq "D" && [is_lockup $inst])} {
            lappend found [list iterm $iterm]
        } elseif {[is_repeater $inst]} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend found {*}[scan_loads $next]
            }
        }
    }
    return $found
}

# The element after a scan flip-flop, or an error if the chain forks there
proc scan_successor {inst} {
    set loads [scan_loads [[find_iterm $inst Q] getNet]]
    if {[llength $loads] != 1} {
        error "eco1: [llength $loads] scan loads after [$inst getName]"
    }
    lindex $loads 0
}

proc insert_after {previous inst} {
    set next [scan_successor $previous]
    set q_net [[find_iterm $inst Q] getNet]
    if {[lindex $next 0] eq "port"} {
        set bterm [$::block findBTerm [lindex $next 1]]
        lappend ::lost_loads [[$bterm getNet] getName]
        $bterm disconnect
        $bterm connect $q_net
    } else {
        attach [lindex $next 1] $q_net
    }
    attach [find_iterm $inst SCD] [[find_iterm $previous Q] getNet]
}

# A removed flip-flop's place in its chain passes to the element after it.
proc eco_register_remove {name} {
    set inst [find_inst $name]
    set scan_net [[find_iterm $inst SCD] getNet]
    set q_net [[find_iterm $inst Q] getNet]
    foreach load [scan_loads $q_net] {
        if {[lindex $load 0] eq "port"} {
            set bterm [$::block findBTerm [lindex $load 1]]
            $bterm disconnect
            $bterm connect $scan_net
        } else {
            attach [lindex $load 1] $scan_net
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend ::lost_loads [[$iterm getNet] getName]
        }
    }
    lappend ::removed [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}

source $::env(ECO1_PATCH)
puts "eco1: patch applied, [llength $added] cells added, [llength $swapped] registers rebuilt, [llength $removed] removed"

# ---------------------------------------------------------------------------
# Sweep
# ---------------------------------------------------------------------------
# Gates left driving nothing go, and so do the gates that fed only them.
# Registers, latches, clock gates, macros and held cells stay.
proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

proc sweepable {inst} {
    set master [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__* $master] || [$inst isDoNotTouch]} {
        return 0
    }
    expr {![regexp {^sky130_fd_sc_hd__(s?df|dl[xr]|s?dlclkp|fill|tap|decap|diode)} $master]}
}

proc sweep {nets} {
    set swept {}
    while {[llength $nets]} {
        set net [$::block findNet [lindex $nets end]]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [has_loads $net]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] || ![sweepable $inst]} continue
            set dead 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [has_loads [$output getNet]]} {
                    set dead 0
                }
            }
            if {!$dead} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [[$input getNet] getName]
                }
            }
            lappend swept [list [$inst getName] [[$inst getMaster] getName]]
            odb::dbInst_destroy $inst
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $swept
}

set swept [sweep [lsort -unique $lost_loads]]
set lost_loads {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "eco1: [llength $swept] gates swept"

# ---------------------------------------------------------------------------
# Places of the new cells
# ---------------------------------------------------------------------------
# A new cell starts at the mean of the drivers of its inputs and the loads of
# its outputs, a few rounds over, so that chains of new cells settle between
# their fixed ends.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed {}
proc neighbour_points {inst {fanout_limit 16}} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $fanout_limit} continue
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            if {$other eq $iterm || [$other isOutputSignal] == $output} continue
            set neighbour [$other getInst]
            if {[$neighbour getPlacementStatus] in {PLACED LOCKED FIXED FIRM} || [dict exists $::placed $neighbour]} {
                lappend points [centre $neighbour]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}

# A place on an SRAM row, within the channel reach of an SRAM, is moved to
# the nearest edge of that reach. Connected cells then settle on the same
# side of the row, and their wires cross it once.
set channel_reach 60.0
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set reach [expr {int($channel_reach * $dbu)}]
        lappend reach_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $row_height}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $row_height}]]
    }
}

proc off_rows {x y} {
    foreach box $::reach_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set edges [list [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1] \
            [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y]]
        lassign [lindex [lsort -real -index 0 $edges] 0] - x y
    }
    list $x $y
}

# A place goes to the nearest bin that has room for the cell twice over, so
# that the legalizer finds a site close by. Bins within the channel reach of
# an SRAM count as full.
foreach key [dict keys $free_space] {
    lassign $key column row
    lassign [off_rows [expr {($column + 0.5) * $bin_size}] [expr {($row + 0.5) * $bin_size}]] x y
    if {$x != ($column + 0.5) * $bin_size || $y != ($row + 0.5) * $bin_size} {
        dict set free_space $key 0
    }
}

proc room_near {x y area} {
    set column [expr {int($x / $::bin_size)}]
    set row [expr {int($y / $::bin_size)}]
    for {set ring 0} {$ring < 40} {incr ring} {
        set best ""
        set best_distance 1e18
        for {set i -$ring} {$i <= $ring} {incr i} {
            foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
                set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
                if {![dict exists $::free_space $key] || [dict get $::free_space $key] < 2 * $area} continue
                set centre_x [expr {([lindex $key 0] + 0.5) * $::bin_size}]
                set centre_y [expr {([lindex $key 1] + 0.5) * $::bin_size}]
                set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
                if {$distance < $best_distance} {
                    set best [list $key $centre_x $centre_y]
                    set best_distance $distance
                }
            }
        }
        if {$best ne ""} {
            lassign $best key centre_x centre_y
            if {$ring == 0} {
                return [list $key $x $y]
            }
            return [list $key $centre_x $centre_y]
        }
    }
    error "eco1: no free row space near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
}

proc take_room {inst x y} {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    lassign [room_near $x $y $area] key x y
    dict incr ::free_space $key [expr {-$area}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

set added_cells [lmap name $added {find_inst $name}]
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added_cells {
        # Wide nets, such as resets and enables, pull only a cell that has
        # no other neighbour.
        set points [neighbour_points $inst]
        if {![llength $points]} {
            set points [neighbour_points $inst 1000000]
        }
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        lassign [off_rows [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]] x y
        set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
        set y [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
    }
}
foreach inst $added_cells {
    if {![dict exists $placed $inst]} {
        error "eco1: no connected place found for [$inst getName]"
    }
    lassign [centre $inst] x y
    take_room $inst $x $y
}

# Each new or moved register takes the clock leaf of the nearest 1.0 register
# of its own clock.
proc nearest {inst names} {
    lassign [centre $inst] x y
    set best ""
    set best_distance 1e18
    foreach name $names {
        set other [$::block findInst $name]
        if {$other eq "NULL" || $other eq $inst} continue
        lassign [centre $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

# A load on a 1.0 net moves to the net of that net's buffer tree with the
# nearest load, so that no tree is rebuilt for one more load.
proc is_buffer {inst} {
    regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d+|dlymetal6s\d+s)_\d+$} \
        [[$inst getMaster] getName]
}

proc tree_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_buffer $inst] || ![dict exists $::before [$inst getName]]} continue
            set next [output_net $inst]
            if {$next ne "NULL" && [lsearch -exact $nets $next] < 0} {
                lappend nets $next
            }
        }
    }
    return $nets
}

proc tap_nearest {iterm} {
    set nets [tree_nets [$iterm getNet]]
    if {[llength $nets] < 2} return
    lassign [centre [$iterm getInst]] x y
    set best ""
    set best_distance 1e18
    foreach net $nets {
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || $load eq $iterm || [is_buffer [$load getInst]]} continue
            lassign [centre [$load getInst]] load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best ne "" && $best ne [$iterm getNet]} {
        attach $iterm $best
    }
}

set tapped_moved 0
foreach entry [lsort -unique $tapped] {
    lassign $entry name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set iterm [find_iterm $inst $pin]
    set net [$iterm getNet]
    tap_nearest $iterm
    if {[$iterm getNet] ne $net} {
        incr tapped_moved
    }
}
puts "eco1: $tapped_moved loads moved to nearer nets of their buffer trees"

dict for {name group} $clock_pending {
    set inst [find_inst $name]
    set sibling [nearest $inst [dict get $clock_groups $group]]
    set clock_net [[find_iterm $sibling CLK] getNet]
    attach [find_iterm $inst CLK] $clock_net
    note clock $name [$sibling getName] [$clock_net getName]
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# One cluster at each point of a square grid over the core, unless the point
# lies on an SRAM, in its channels or within its halo. The inputs of a
# cluster are tied low by its own tie cell, and every output is left open.
set spare_pitch 150.0
set spare_halo  20.0
set spare_cells {
    sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__mux2_1 sky130_fd_sc_hd__a22oi_1
    sky130_fd_sc_hd__a21oi_1 sky130_fd_sc_hd__o21ai_1 sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nand2_1
    sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__inv_1
    sky130_fd_sc_hd__xor2_1 sky130_fd_sc_hd__buf_2
}
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {int($spare_halo * $dbu)}]
        set reach [expr {int($channel_reach * $dbu)}]
        lappend macro_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $halo}]]
    }
}
proc on_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

set spares {}
set pitch [expr {int($spare_pitch * $dbu)}]
set column_count [expr {int([$core dx] / $pitch)}]
set row_count [expr {int([$core dy] / $pitch)}]
set x_start [expr {[$core xMin] + ([$core dx] - ($column_count - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - ($row_count - 1) * $pitch) / 2}]
set grid_rows {}
for {set row 0} {$row < $row_count} {incr row} {
    lappend grid_rows [expr {$y_start + $row * $pitch}]
}

# The bands between the core edges and the SRAM rows, narrower than the
# pitch, get a row of clusters along their middle.
set lowest [$core yMax]
set highest [$core yMin]
foreach box $macro_boxes {
    set lowest [expr {min($lowest, [lindex $box 1])}]
    set highest [expr {max($highest, [lindex $box 3])}]
}
foreach {band_bottom band_top} [list [$core yMin] $lowest $highest [$core yMax]] {
    if {$band_top - $band_bottom > 2 * $row_height} {
        lappend grid_rows [expr {($band_bottom + $band_top) / 2}]
        incr row_count
    }
}

for {set row 0} {$row < $row_count} {incr row} {
    for {set column 0} {$column < $column_count} {incr column} {
        set x [expr {$x_start + $column * $pitch}]
        set y [lindex $grid_rows $row]
        if {[on_macro $x $y]} continue
        set prefix spare_${row}_${column}
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
        set tie_net [odb::dbNet_create $block ${prefix}_low]
        [$tie findITerm LO] connect $tie_net
        set cells [list $tie]
        set index 0
        foreach master_name $spare_cells {
            set master [$db findMaster $master_name]
            regsub {^sky130_fd_sc_hd__} $master_name {} kind
            set inst [odb::dbInst_create $block $master ${prefix}_[incr index]_$kind]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
                    $iterm connect $tie_net
                }
            }
            lappend cells $inst
        }
        # The cluster starts as one run of cells, two rows high at most.
        set offset 0
        set half [expr {[llength $cells] / 2}]
        set k 0
        foreach inst $cells {
            if {$k == $half} {
                set offset 0
            }
            set row_y [expr {$y + ($k >= $half ? $row_height : 0)}]
            take_room $inst [expr {$x + $offset}] $row_y
            set offset [expr {$offset + [[$inst getMaster] getWidth]}]
            incr k
        }
        $tie_net setDoNotTouch 1
        foreach inst $cells {
            $inst setDoNotTouch 1
            lappend spares $inst
        }
    }
}
puts "eco1: [llength $spares] spare cells in [expr {[llength $spares] / ([llength $spare_cells] + 1)}] clusters"

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------
# Every 1.0 cell that kept its master is locked, so that only new, rebuilt and
# spare cells find sites, in the row space that the fillers left.
proc unchanged_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::before $name] && [lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            lappend cells $inst
        }
    }
    return $cells
}

# The channels between the SRAMs carry soft blockages, which only global
# placement heeds, and driver windows, which the 1.0 drivers fill. New cells
# there are reached only round the SRAMs, so while the legalizer runs, hard
# blockages cover each SRAM row from 60 um west to 60 um east of every SRAM.
# New cells get a site of room on each side for pin access.
proc legalize {} {
    set locked [unchanged_cells]
    foreach inst $locked {
        $inst setPlacementStatus LOCKED
    }
    set hard {}
    set reach [expr {int($::channel_reach * $::dbu)}]
    set core [$::block getCoreArea]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend hard [odb::dbBlockage_create $::block [expr {max([$core xMin], [$box xMin] - $reach)}] [$box yMin] \
                [expr {min([$core xMax], [$box xMax] + $reach)}] [$box yMax]]
        }
    }
    foreach blockage [$::block getBlockages] {
        if {[$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend hard [odb::dbBlockage_create $::block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set_placement_padding -global -left 1 -right 1
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach blockage $hard {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

global_connect
legalize

# ---------------------------------------------------------------------------
# Scan stitch of the new flip-flops
# ---------------------------------------------------------------------------
# Each new flip-flop joins its chain after the nearest 1.0 flip-flop of its
# own clock leaf group whose next element is a flip-flop too, so that no
# lockup latch is needed. No flip-flop follows a synchronizer's first stage,
# and a new first stage goes just ahead of its second stage.
proc stitch_candidates {group inst} {
    set found {}
    foreach name [dict get $::clock_groups $group] {
        if {[string match *sync_stage1* $name]} continue
        set other [$::block findInst $name]
        if {$other eq "NULL" || ![is_scan_flop $other]} continue
        lappend found $name
    }
    return $found
}

set stitched {}
set unstitched {}
foreach inst $new_registers {
    set name [$inst getName]
    set group [dict get $clock_pending $name]
    if {[string match *sync_stage1* $name]} {
        lappend unstitched [list $name "first synchronizer stage, left for its second stage"]
        continue
    }
    lassign [centre $inst] x y
    set by_distance {}
    foreach candidate [stitch_candidates $group $inst] {
        set other [$block findInst $candidate]
        lassign [centre $other] other_x other_y
        lappend by_distance [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
    }
    set previous ""
    foreach entry [lsort -real -index 0 $by_distance] {
        set choice [lindex $entry 1]
        set next [scan_successor $choice]
        if {[lindex $next 0] eq "iterm" && [is_scan_flop [[lindex $next 1] getInst]]} {
            set previous $choice
            break
        }
    }
    if {$previous eq ""} {
        lappend unstitched [list $name "no chain link of its clock"]
        continue
    }
    insert_after $previous $inst
    lappend stitched [list $name [$previous getName]]
    note stitch $name [$previous getName]
}

# A new first stage goes ahead of its second stage, wherever that stands.
foreach entry $unstitched {
    lassign $entry name reason
    if {![string match *sync_stage1* $name]} continue
    set inst [find_inst $name]
    set second ""
    foreach iterm [[[find_iterm $inst Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop [$iterm getInst]]} {
            set second [$iterm getInst]
        }
    }
    if {$second eq ""} continue
    set scan_data [find_iterm $second SCD]
    set previous_net [$scan_data getNet]
    attach $scan_data [[find_iterm $inst Q] getNet]
    attach [find_iterm $inst SCD] $previous_net
    set unstitched [lsearch -all -inline -exact -not $unstitched $entry]
    lappend stitched [list $name [$second getName]]
    note stitch $name "ahead of [$second getName]"
}
foreach entry $unstitched {
    note unstitched {*}$entry
}
set swept [concat $swept [sweep [lsort -unique $lost_loads]]]
set lost_loads {}
puts "eco1: [llength $stitched] new flip-flops stitched, [llength $unstitched] left out"

# ---------------------------------------------------------------------------
# Stitch report
# ---------------------------------------------------------------------------
proc chain_walk {chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set latches 0
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] == 1 && [lindex $loads 0 0] eq "port"} {
            if {[lindex $loads 0 1] ne "scan_out\[$chain\]"} {
                error "eco1: chain $chain ends at [lindex $loads 0 1]"
            }
            break
        }
        if {[llength $loads] != 1} {
            error "eco1: chain $chain forks after $flops flip-flops ([llength $loads] scan loads)"
        }
        set inst [[lindex $loads 0 1] getInst]
        if {[is_lockup $inst]} {
            incr latches
        } else {
            incr flops
        }
        set net [[find_iterm $inst Q] getNet]
    }
    list $flops $latches
}

set chain_lines {}
set scan_total 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    lassign [chain_walk $chain] flops latches
    lappend chain_lines [format "%2d %6d %2d" $chain $flops $latches]
    incr scan_total $flops
}
set channel [open $::env(ECO1_SCAN_REPORT) w]
puts $channel "chain length lockups"
puts $channel [join $chain_lines \n]
close $channel

set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    }
}
if {$scan_flops != $scan_total} {
    error "eco1: $scan_total of $scan_flops scan flip-flops are on the chains"
}

# ---------------------------------------------------------------------------
# Repair of the new and changed nets
# ---------------------------------------------------------------------------
# Every 1.0 cell and every net whose pins are as they were is held, so that
# the repair reaches only the logic of the patch.
proc changed_nets {} {
    set changed {}
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[$net getSigType] ne "SIGNAL"} continue
        if {![dict exists $::connections $name] || [dict get $::connections $name] ne [net_pins $net]} {
            dict set changed $name 1
        }
    }
    return $changed
}

# scan_en and scan_mode are held in every mode, but their nets still switch
# between modes, so their slews are judged and repaired with both free. Hold
# is repaired with scan_en free too, so that the new scan links are timed.
proc free_ports {ports} {
    unset_case_analysis [get_ports $ports]
}

proc hold_ports {ports} {
    set_case_analysis 0 [get_ports $ports]
}

proc repair_patch {margin} {
    set held_cells [unchanged_cells]
    foreach inst $held_cells {
        $inst setDoNotTouch 1
    }
    set changed [changed_nets]
    set held_nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![dict exists $changed [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    puts "eco1: [dict size $changed] nets changed, [llength $held_cells] cells and [llength $held_nets] nets held"

    free_ports {scan_en scan_mode}
    repair_design -slew_margin $margin -cap_margin $margin
    hold_ports {scan_en scan_mode}
    repair_timing -setup -setup_margin 0.10
    free_ports scan_en
    repair_timing -hold -hold_margin 0.10
    hold_ports scan_en
    legalize

    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
}

# ---------------------------------------------------------------------------
# Nothing of 1.0 moved
# ---------------------------------------------------------------------------
proc check_unmoved {} {
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::before $name]} continue
        lassign [dict get $::before $name] master x y orient
        set box [$inst getBBox]
        if {$master eq [[$inst getMaster] getName] && ([$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orient)} {
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        error "eco1: [llength $moved] 1.0 cells moved, such as [lindex $moved 0]"
    }
}

# ---------------------------------------------------------------------------
# Routing of the nets whose pins changed or moved
# ---------------------------------------------------------------------------
proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
    }
    return $places
}

proc net_connections {} {
    set connections {}
    foreach net [$::block getNets] {
        if {[$net getSigType] eq "SIGNAL"} {
            dict set connections [$net getName] [net_pins $net]
        }
    }
    return $connections
}

# Nets that differ from a routed state lose their wires and are routed again.
# The 1.0 cells stay locked while antenna repair adds its diodes.
proc reroute {places connections} {
    set changed {}
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[$net getSigType] eq "SIGNAL" && (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])} {
            dict set changed $name 1
        }
    }
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[dict exists $places $name] && [lrange [dict get $places $name] 0 2] eq [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                dict set changed [[$iterm getNet] getName] 1
            }
        }
    }
    set unwired 0
    foreach name [dict keys $changed] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unwired
        }
        dict set ::rerouted $name 1
    }
    puts "eco1: [dict size $changed] nets to route, $unwired of them lost their wires"

    set locked [unchanged_cells]
    foreach inst $locked {
        $inst setPlacementStatus LOCKED
    }
    global_route -end_incremental
    detailed_route -output_drc $::work_dir/route_drc.rpt
    set violations [check_antennas -report_file $::work_dir/antenna.rpt]
    for {set round 0} {$violations > 0 && $round < 3} {incr round} {
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
        detailed_route -output_drc $::work_dir/route_drc.rpt
        set violations [check_antennas -report_file $::work_dir/antenna.rpt]
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_unmoved
    return $violations
}

# ---------------------------------------------------------------------------
# Repair and routing rounds
# ---------------------------------------------------------------------------
# The first repair times the new nets on their global routes, which show the
# long ways round the SRAM rows where the channels are full. Each later round
# times the routed design on extracted wires, as sign-off does, and repairs
# and routes again only where a limit or a slack is missed. Slew and load
# limits are kept with a margin of a tenth on estimates and a fifth on
# extracted wires, since a repaired net is timed again only after its route.
set rerouted {}
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
repair_patch 10
check_unmoved
set antenna_violations [reroute $before $connections]

set rounds [expr {[info exists ::env(ECO1_ROUNDS)] ? $::env(ECO1_ROUNDS) : 3}]
for {set round 1} {$round <= $rounds} {incr round} {
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $work_dir/round_$corner.spef
        read_spef -corner $corner $work_dir/round_$corner.spef
    }
    free_ports {scan_en scan_mode}
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    hold_ports {scan_en scan_mode}
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco1: round %d on extracted wires, setup %.3f ns, hold %.3f ns, %d slew and load misses" \
        $round $setup $hold $electrical]
    note round $round $setup $hold $electrical
    if {$setup >= 0 && $hold >= 0 && $electrical == 0} break

    set routed_places [cell_places]
    set routed_connections [net_connections]
    global_route -start_incremental
    repair_patch 20
    set antenna_violations [reroute $routed_places $routed_connections]
}

filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect

# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------
set added_names {}
foreach name $added {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        set box [$inst getBBox]
        note added $name [[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]
        dict set added_names $name 1
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && ![string match FILLER* $name] && ![string match spare_* $name] &&
        ![dict exists $added_names $name]} {
        set box [$inst getBBox]
        note repair $name [[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]
    }
}
foreach entry $swapped {
    note rebuilt {*}$entry
}
foreach entry $removed {
    note removed {*}$entry
}
foreach entry $swept {
    note swept {*}$entry
}
foreach name [dict keys $rerouted] {
    note net $name
}
foreach inst $spares {
    set box [$inst getBBox]
    note spare [$inst getName] [[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]
}
note antenna $antenna_violations
close $record

write_db $::env(ECO1_OUTPUT)
puts "eco1: wrote $::env(ECO1_OUTPUT)"
