# ---------------------------------------------------------------------------
# late_branch.tcl  Clock tree copy with one region made late
# ---------------------------------------------------------------------------
# Run by the layout tool with CLOCK_DB (.odb or .def) and LATE_DEF set.

set database $::env(CLOCK_DB)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit      $::env(PDK_ROOT)/sky130A/libs.ref

if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
    read_def $database
}

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
set gate   [$block findInst u_clock_control.u_gate_rpt.u_cell]
if {$gate eq "NULL"} {
    error "late_branch: no clock gate u_clock_control.u_gate_rpt.u_cell"
}

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# ---------------------------------------------------------------------------
# Buffers after the gate
# ---------------------------------------------------------------------------
# On a routed database the new buffers need free rows and their nets need
# wires, because the extraction stops at an open or shorted net.
# The fillers are taken out and only the touched nets are routed again.
if {$routed} {
    remove_fillers
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -start_incremental
}
set existing [$block getInsts]

# Eight small buffers in a row after the gate delay every sink of the region
set gated_net [[$gate findITerm GCLK] getNet]
set loads [lsearch -all -inline -not -exact [$gated_net getITerms] [$gate findITerm GCLK]]
set net $gated_net
lassign [$gate getLocation] x y
for {set index 0} {$index < 8} {incr index} {
    set buffer [odb::dbInst_create $block $master late_branch_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_branch_net_$index]
    [$buffer findITerm X] connect $net
}
foreach load $loads {
    $load disconnect
    $load connect $net
}

# ---------------------------------------------------------------------------
# Legal places and wires
# ---------------------------------------------------------------------------
# Every cell already placed stays where it is, so only the buffers move.
set locked {}
foreach inst $existing {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

if {$routed} {
    odb::dbWire_destroy [$gated_net getWire]
    global_route -end_incremental
    detailed_route -output_drc [file rootname $::env(LATE_DEF)]_drc.rpt
}

write_def $::env(LATE_DEF)
puts "late_branch: [llength $loads] loads of [$gated_net getName] moved behind eight buffers in $::env(LATE_DEF)"
