# ---------------------------------------------------------------------------
# late_leaf.tcl  Clock tree copy with one leaf gate's bank made late
# ---------------------------------------------------------------------------
# Run by the layout tool with CLOCK_DB (.odb or .def) and LATE_DEF set, and
# LATE_BUFFERS for the number of buffers behind the leaf gate (8 if unset).

set database $::env(CLOCK_DB)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit      $::env(PDK_ROOT)/sky130A/libs.ref
set buffers  [expr {[info exists ::env(LATE_BUFFERS)] ? $::env(LATE_BUFFERS) : 8}]

if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
    read_def $database
}

set db     [ord::get_db]
set block  [ord::get_db_block]
set buffer_master [$db findMaster sky130_fd_sc_hd__clkbuf_1]
set clock_gate    {^sky130_fd_sc_hd__s?dlclkp_\d+$}
set flop          {^sky130_fd_sc_hd__(s?df|sedf|edf)\w*_\d+$}
set pass_through  {^sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|clkdlybuf4s\d+|clkinv|clkinvlp|inv|dlygate4sd\d+|dlymetal6s\d+s)_\d+$}

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# On a routed database the new cells need free rows and their nets need
# wires, because the extraction stops at an open or shorted net. The fillers
# are taken out and only the touched nets are routed again.
if {$routed} {
    remove_fillers
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -start_incremental
}
set existing [$block getInsts]
set touched  {}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# ---------------------------------------------------------------------------
# Leaf gate
# ---------------------------------------------------------------------------
# The first leaf gate met in the clock tree of the PORT0 region. A region
# without one gets a leaf gate on its first clock net that feeds flip-flops
# only, named as synthesis names its own, with its enable tied high and its
# test enable tied low.
set region [$block findInst u_clock_control.u_gate_port0.u_cell]
if {$region eq "NULL"} {
    error "late_leaf: no clock gate u_clock_control.u_gate_port0.u_cell"
}
set leaf     "NULL"
set bank_net "NULL"
set nets [list [output_net $region]]
while {$leaf eq "NULL" && [llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks 0
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[regexp $clock_gate $master] && $pin eq "CLK"} {
            set leaf $inst
            break
        } elseif {[regexp $flop $master] && $pin eq "CLK"} {
            incr sinks
        } else {
            incr others
            if {[regexp $pass_through $master]} {
                set next [output_net $inst]
                if {$next ne "NULL"} { lappend nets $next }
            }
        }
    }
    if {$bank_net eq "NULL" && $sinks && !$others} {
        set bank_net $net
    }
}

if {$leaf eq "NULL"} {
    if {$bank_net eq "NULL"} {
        error "late_leaf: no clock net of flip-flops in the PORT0 region"
    }

    set loads {}
    foreach iterm [$bank_net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set first [[lindex $loads 0] getInst]
    set unit  [join [lrange [split [$first getName] .] 0 end-1] .]
    set name  [expr {$unit eq "" ? "clockgate\$_9001" : "$unit.clockgate\$_9001"}]
    set leaf  [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__sdlclkp_4] $name]
    set tie   [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] late_leaf_tie]
    lassign [$first getLocation] x y
    foreach inst [list $leaf $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    foreach {pin output} {GATE HI SCE LO} {
        set net [odb::dbNet_create $block late_leaf_[string tolower $pin]]
        [$leaf findITerm $pin] connect $net
        [$tie findITerm $output] connect $net
    }
    set gated [odb::dbNet_create $block late_leaf_gclk]
    [$leaf findITerm GCLK] connect $gated
    foreach load $loads {
        $load disconnect
        $load connect $gated
    }
    [$leaf findITerm CLK] connect $bank_net
    lappend touched $bank_net
    puts "late_leaf: [$leaf getName] added on [$bank_net getName] before [llength $loads] flip-flops"
}

# ---------------------------------------------------------------------------
# Buffers after the leaf gate
# ---------------------------------------------------------------------------
set gated_net [[$leaf findITerm GCLK] getNet]
set loads [lsearch -all -inline -not -exact [$gated_net getITerms] [$leaf findITerm GCLK]]
set net $gated_net
lassign [$leaf getLocation] x y
for {set index 0} {$index < $buffers} {incr index} {
    set buffer [odb::dbInst_create $block $buffer_master late_leaf_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_leaf_net_$index]
    [$buffer findITerm X] connect $net
}
foreach load $loads {
    $load disconnect
    $load connect $net
}
lappend touched $gated_net

# ---------------------------------------------------------------------------
# Legal places and wires
# ---------------------------------------------------------------------------
# Every cell already placed stays where it is, so only the new cells move.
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
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc [file rootname $::env(LATE_DEF)]_drc.rpt
}

write_def $::env(LATE_DEF)
puts "late_leaf: [llength $loads] loads of [$leaf getName] moved behind $buffers buffers in $::env(LATE_DEF)"
