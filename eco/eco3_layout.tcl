# ---------------------------------------------------------------------------
# eco3_layout.tcl  Changed cones of ECO 3 placed and routed
# ---------------------------------------------------------------------------

read_db $::env(ECO3_INPUT)

set db     [ord::get_db]
set block  [ord::get_db_block]
set report {}

proc note {line} {
    puts $line
    lappend ::report $line
}

proc stop {message} {
    puts "eco3_layout: FAIL, $message"
    exit 1
}

proc find_inst {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    stop "no instance $name in the routed database"
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A cell with a clock or gate pin holds state, and a diode is no load
proc holds_state {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getName] in {CLK CLK_N GATE GATE_N clk0 clk1}} {
            return 1
        }
    }
    return 0
}

proc is_diode {inst} {
    return [string match *diode* [[$inst getMaster] getName]]
}

proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    return [concat $loads [$net getBTerms]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------
set cells_before [llength [$block getInsts]]
remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# Patch commands
# ---------------------------------------------------------------------------
# A reference names a net of the routed design ({net NAME}), a cell pin of it
# ({pin INSTANCE PIN}), an input port ({port NAME}) or a net of the patch
# ({new NAME}). Nets of the routed design anchor the new cells' places.
set new_insts {}
set cell_nets {}
set anchor {}
set touched {}
set orphans {}

proc find_net {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$::block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    stop "no net $name in the routed database"
}

proc reference {words} {
    lassign $words kind name pin
    switch -- $kind {
        new {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
            }
            return $net
        }
        net {
            set net [find_net $name]
            set driver [net_driver $net]
            if {$driver ne "NULL"} {
                dict set ::anchor [$net getName] [inst_center [$driver getInst]]
            }
        }
        pin {
            set inst [find_inst $name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                stop "$name/$pin has no net in the routed database"
            }
            set net [$iterm getNet]
            dict set ::anchor [$net getName] [inst_center $inst]
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                stop "no input port $name"
            }
            set net [$bterm getNet]
        }
        default {
            stop "reference $words is not understood"
        }
    }
    dict set ::touched [$net getName] 1
    return $net
}

proc eco_cell {name master_name pins} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        stop "no master $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        stop "instance $name exists already"
    }
    set inst [odb::dbInst_create $::block $master $name]
    dict set ::new_insts $name $inst
    set nets {}
    foreach {pin words} $pins {
        set net [reference $words]
        [$inst findITerm $pin] connect $net
        dict set ::touched [$net getName] 1
        lappend nets [$net getName]
    }
    dict set ::cell_nets $name $nets
}

# Registers take the new cones; the old ones are removed where unloaded
proc eco_connect {inst_name pin words} {
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set net [reference $words]
    $iterm disconnect
    $iterm connect $net
    dict set ::anchor [$net getName] [inst_center $inst]
    if {$old ne "NULL"} {
        lappend ::orphans [$old getName]
    }
}

foreach command {eco_port eco_register_new eco_register_swap eco_register_clock eco_register_remove eco_clock_group} {
    proc $command {args} "stop {$command is not part of a data cone ECO}"
}
source $::env(ECO3_PATCH)

set removed 0
# Nets are held by name, since a net may be reached twice
while {[llength $orphans] > 0} {
    set net [$block findNet [lindex $orphans 0]]
    set orphans [lrange $orphans 1 end]
    if {$net eq "NULL" || [llength [signal_loads $net]] > 0} continue
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[holds_state $inst] || [dict exists $new_insts [$inst getName]]} continue
        set outputs_free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [signal_loads [$iterm getNet]]] > 0} {
                set outputs_free 0
            }
        }
        if {!$outputs_free} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getNet] getName]
            }
        }
        odb::dbInst_destroy $inst
        incr removed
        set orphans [concat $orphans $inputs]
    }
    # The net's antenna diodes go with it
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_diode $inst]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}
note "eco3_layout: [dict size $new_insts] cells added, $removed cells of the old cones removed"

# ---------------------------------------------------------------------------
# Placement near the cells each new cell connects to
# ---------------------------------------------------------------------------
# A net's place is the mean of the known places on it, and a new cell's the
# mean of its nets' places, repeated until the places settle.
set places {}
for {set pass 0} {$pass < 30} {incr pass} {
    set net_places $anchor
    dict for {name nets} $cell_nets {
        if {[dict exists $places $name]} {
            foreach net_name $nets {
                dict lappend sums $net_name [dict get $places $name]
            }
        }
    }
    if {[info exists sums]} {
        dict for {net_name points} $sums {
            if {[dict exists $anchor $net_name]} {
                lappend points [dict get $anchor $net_name]
            }
            set x 0.0
            set y 0.0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set net_places $net_name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
        unset sums
    }
    dict for {name nets} $cell_nets {
        set x 0.0
        set y 0.0
        set count 0
        foreach net_name $nets {
            if {[dict exists $net_places $net_name]} {
                set point [dict get $net_places $net_name]
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
                incr count
            }
        }
        if {$count > 0} {
            dict set places $name [list [expr {$x / $count}] [expr {$y / $count}]]
        }
    }
}
dict for {name inst} $new_insts {
    if {![dict exists $places $name]} {
        stop "no place found for $name"
    }
    lassign [dict get $places $name] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
global_connect

# Cells of the routed design stay where they are
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0.0
dict for {name inst} $new_insts {
    lassign [dict get $places $name] x y
    lassign [inst_center $inst] cx cy
    set moved [expr {max($moved, abs($cx - $x) + abs($cy - $y))}]
}
note [format "eco3_layout: largest move in legalization %.1f um" [expr {$moved / [$block getDbUnitsPerMicron]}]]

# ---------------------------------------------------------------------------
# Routing of every net the ECO touched
# ---------------------------------------------------------------------------
set rerouted 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
note "eco3_layout: [dict size $touched] nets touched, $rerouted of them lost their wires for rerouting"

global_route -end_incremental
detailed_route -output_drc [file dirname $::env(ECO3_OUTPUT)]/eco3_route_drc.rpt
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement -verbose
set antenna_nets [check_antennas]
note "eco3_layout: $antenna_nets nets break the antenna rule after routing"
note "eco3_layout: [llength [$block getInsts]] cells, $cells_before before the ECO"
if {$antenna_nets > 0} {
    stop "antenna violations after routing"
}
write_db $::env(ECO3_OUTPUT)

set channel [open $::env(ECO3_REPORT) w]
puts $channel [join $report \n]
close $channel
