# ---------------------------------------------------------------------------
# clock_report.tcl  Clock latency and skew by region at one corner
# ---------------------------------------------------------------------------
# Run by the layout tool with CLOCK_DB (.odb or .def), CLOCK_CORNER and
# CLOCK_OUT set, and CLOCK_SPEF where extracted parasitics exist.

set database $::env(CLOCK_DB)
set corner   $::env(CLOCK_CORNER)
set out_file $::env(CLOCK_OUT)
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit      $::env(PDK_ROOT)/sky130A/libs.ref
set sram     sky130_sram_2kbyte_1rw1r_32x512_8

# ---------------------------------------------------------------------------
# Design at the corner
# ---------------------------------------------------------------------------
# The SRAM has a typical view only, and only its clock pin load counts here.
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib

if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $kit/sky130_sram_macros/lef/$sram.lef
    read_def $database
}

read_sdc [expr {[info exists ::env(BRX_FUNC_SDC)] ? $::env(BRX_FUNC_SDC) : "constraints/brx_func.sdc"}]
set_propagated_clock [all_clocks]

# Latency and skew are reported without the on-chip variation derates.
unset_timing_derate

set block [ord::get_db_block]

# Routed wires are extracted with the kit's rules for the corner, and placed
# ones estimated, unless an extraction is given.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# The platform's via resistances are set before any extraction. A DEF brings
# none, and the extraction would otherwise guess them from the via sizes and
# read a few ps less than on the flow's own database.
source $platform/setRC.tcl

set rules [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "read from [file tail $spef]"
} elseif {$routed} {
    set spef [file rootname $out_file].spef
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
    write_spef $spef
    read_spef $spef
    set parasitics "extracted with the [dict get $rules $corner] rules"
} else {
    # A DEF brings no routing layers, and without them the estimate prices
    # the clock nets on other layers than the database does (0.38 ns more
    # insertion at ss_100C_1v60 on a tree of 2.1).
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    # A release with clock wire figures of its own (2.1) is read on them, as
    # its tree was built.
    set figures "the platform's clock wire figures"
    if {[info exists ::env(CLOCK_WIRE_FIGURES)] && $::env(CLOCK_WIRE_FIGURES) ne ""} {
        source $::env(CLOCK_WIRE_FIGURES)
        set figures "clock wire figures of [file tail $::env(CLOCK_WIRE_FIGURES)]"
    }
    estimate_parasitics -placement
    set parasitics "estimated from placement on $figures"
}

# ---------------------------------------------------------------------------
# Clock network walk
# ---------------------------------------------------------------------------
# Every clock port is followed forward through buffers, inverters and clock
# gates. A sink is a register's, latch's or SRAM's clock pin that the clock
# reaches. Its region is the regional or lane gate above it, or the port
# itself for the ungated branch, and a leaf gate passed on the way does not
# change it. Antenna diodes and other loads are not sinks.
set pass_through {^sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|clkdlybuf4s\d+|clkinv|clkinvlp|inv|dlygate4sd\d+|dlymetal6s\d+s)_\d+$}
set clock_gate   {^sky130_fd_sc_hd__s?dlclkp_\d+$}

# Regional and lane gates by instance, with their region names
set region_gates {}
foreach region {port0 port1 port2 port3 dec rpt rx0 rx1 rx2 rx3} {
    dict set region_gates u_clock_control.u_gate_$region.u_cell u_gate_$region
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc walk {net clock region leaf} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[regexp $::clock_gate $master]} {
            if {$pin ne "CLK"} continue
            set name [$inst getName]
            if {[dict exists $::region_gates $name]} {
                dict set ::gates $name [list $clock $name/CLK]
                set above $name
                set below ""
            } else {
                dict set ::leaves $name [list $clock $region $name/CLK]
                set above $region
                set below $name
            }
            set next [output_net $inst]
            if {$next ne "NULL"} { walk $next $clock $above $below }
        } elseif {[regexp $::pass_through $master]} {
            set next [output_net $inst]
            if {$next ne "NULL"} { walk $next $clock $region $leaf }
        } elseif {[regexp {^(CLK|CLK_N|GATE|GATE_N|clk0|clk1)$} $pin]} {
            dict lappend ::sinks $clock [list [$inst getName]/$pin $region $leaf]
        }
    }
}

# The clocks and their ports are those of the functional constraints.
set gates  {}
set leaves {}
set sinks  {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "clock_report: no clock port [get_full_name $source] for $name"
        }
        walk [$port getNet] $name $name ""
    }
}

foreach name [dict keys $region_gates] {
    if {![dict exists $gates $name]} {
        error "clock_report: no clock reaches the gate $name"
    }
}

# ---------------------------------------------------------------------------
# Enable flip-flops
# ---------------------------------------------------------------------------
# The flip-flop behind each regional and lane gate's enable stands at the
# root by design and is left out of the skew. Leaf gates take their enables
# from the logic of their region, whose flip-flops stay in.
proc enable_flops {gate_name} {
    set found {}
    set nets [list [[[$::block findInst $gate_name] findITerm GATE] getNet]]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[$inst findITerm CLK] ne "NULL" && ![regexp $::clock_gate [[$inst getMaster] getName]]} {
                    lappend found [$inst getName]
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

set excluded {}
dict for {gate info} $gates {
    foreach flop [enable_flops $gate] {
        dict set excluded $flop/CLK $gate
    }
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------
proc arrival {pin_name} {
    set pin [get_pins $pin_name]
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "clock_report: no clock arrival at $pin_name"
    }
    return $value
}

set rows {}
set leaf_sinks {}
proc row {item value} {
    lappend ::rows [format "%s\t%s\t%.4f" $::corner $item $value]
}

proc spread {values} {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc region_name {clock region} {
    expr {$region eq $clock ? "ungated" : [dict get $::region_gates $region]}
}

dict for {clock clock_sinks} $sinks {
    set all {}
    set balanced {}
    set by_region {}
    set by_leaf {}
    foreach sink $clock_sinks {
        lassign $sink pin region leaf
        set value [arrival $pin]
        lappend all $value
        if {$leaf ne ""} {
            dict incr leaf_sinks $leaf
        }
        if {![dict exists $excluded $pin]} {
            lappend balanced $value
            dict lappend by_region $region $value
            if {$leaf ne ""} {
                dict lappend by_leaf $leaf $value
            }
        }
    }
    lassign [spread $all] - latest
    lassign [spread $balanced] earliest balanced_latest
    row $clock/insertion $latest
    row $clock/skew [expr {$balanced_latest - $earliest}]
    row $clock/sinks [llength $all]
    dict for {region values} $by_region {
        lassign [spread $values] low high
        set name [region_name $clock $region]
        row $clock/$name/min $low
        row $clock/$name/max $high
        row $clock/$name/sinks [llength $values]
    }
    dict for {leaf values} $by_leaf {
        lassign [dict get $leaves $leaf] - region
        lassign [spread $values] low high
        set name $clock/leaf/[region_name $clock $region]/[string map {\\ {}} $leaf]
        row $name/min $low
        row $name/max $high
    }
}

dict for {gate info} $gates {
    lassign $info clock pin
    row $clock/[dict get $region_gates $gate]/gate [arrival $pin]
}

# A leaf gate without sinks behind it is still listed, with a bank of none.
dict for {leaf info} $leaves {
    lassign $info clock region pin
    set name $clock/leaf/[region_name $clock $region]/[string map {\\ {}} $leaf]
    row $name/gate [arrival $pin]
    row $name/sinks [expr {[dict exists $leaf_sinks $leaf] ? [dict get $leaf_sinks $leaf] : 0}]
}

set channel [open $out_file w]
puts $channel "# $corner, layout $database, parasitics $parasitics"
puts $channel [join $rows \n]
close $channel
puts "clock_report: $corner, $database, parasitics $parasitics, [dict size $gates] regional and lane gates,\
[dict size $leaves] leaf gates, [dict size $excluded] enable flip-flops left out of the skew, written to $out_file"
