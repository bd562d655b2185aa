# ---------------------------------------------------------------------------
# scan_hops.tcl  Scan hops between clocks, their latches and hold
# ---------------------------------------------------------------------------
# Run by the layout tool with HOP_DB (.odb or .def), HOP_CORNER and HOP_OUT
# set, HOP_SPEF where an extraction exists, HOP_SDC to replace the shift
# constraints and HOP_REPORT to compare with the stitch report.

set database $::env(HOP_DB)
set corner   $::env(HOP_CORNER)
set out_file $::env(HOP_OUT)
set spef     [expr {[info exists ::env(HOP_SPEF)] ? $::env(HOP_SPEF) : ""}]
set sdc      [expr {[info exists ::env(BRX_SHIFT_SDC)] ? $::env(BRX_SHIFT_SDC) : "constraints/brx_shift.sdc"}]
if {[info exists ::env(HOP_SDC)] && $::env(HOP_SDC) ne ""} {
    set sdc $::env(HOP_SDC)
}
set report   [expr {[info exists ::env(HOP_REPORT)] ? $::env(HOP_REPORT) : ""}]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit      $::env(PDK_ROOT)/sky130A/libs.ref
set sram     sky130_sram_2kbyte_1rw1r_32x512_8

# ---------------------------------------------------------------------------
# Design at the corner, in shift
# ---------------------------------------------------------------------------
# The SRAM has a typical view only, and no scan path passes through it.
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

set rules [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
if {$spef eq ""} {
    set spef [file rootname $out_file].spef
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
    write_spef $spef
}
read_spef $spef

set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
# The port loads of the constraints are timed right only after a second read.
read_spef $spef

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Scan elements
# ---------------------------------------------------------------------------
# A scan input is the pin that the library types as one. A lockup latch is
# any level-sensitive register on a chain.
proc exact {name} {
    string map {[ \\[ ] \\]} [string map {\\ ""} $name]
}

proc lib_cell_of {inst} {
    lindex [get_lib_cells -of_objects [get_cells [exact [$inst getName]]]] 0
}

proc is_scan_input {inst pin_name} {
    set port [[lib_cell_of $inst] find_liberty_port $pin_name]
    expr {$port ne "NULL" && [string match test_scan_in* [$port scan_signal_type]]}
}

set latches {}
foreach cell [all_registers -level_sensitive] {
    dict set latches [get_full_name $cell] 1
}

proc pass_through {inst} {
    set cell [lib_cell_of $inst]
    expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Scan loads of a net, through buffers and inverters: {kind name pin}. A
# buffer may also feed a functional output, which is no scan load.
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] ""]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set pin  [[$iterm getMTerm] getName]
        if {[dict exists $::latches $name] && [is_data_input $inst $pin]} {
            lappend found [list latch $name $pin]
        } elseif {[is_scan_input $inst $pin]} {
            lappend found [list flop $name $pin]
        } elseif {[pass_through $inst]} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend found {*}[scan_loads $next]
            }
        }
    }
    return $found
}

proc is_data_input {inst pin_name} {
    foreach arc_set [[lib_cell_of $inst] timing_arc_sets] {
        if {[$arc_set role] eq "hold" && [[$arc_set to] name] eq $pin_name} {
            return 1
        }
    }
    return 0
}

proc clock_of {name} {
    set clocks {}
    foreach pin [get_pins -of_objects [get_cells [exact $name]]] {
        if {[get_property $pin is_register_clock]} {
            foreach clock [get_property $pin clocks] {
                lappend clocks [get_property $clock name]
            }
        }
    }
    join [lsort -unique $clocks] ,
}

# ---------------------------------------------------------------------------
# Chain walk
# ---------------------------------------------------------------------------
set problems {}
set chains   {}
for {set chain 0} {1} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} break
    set net      [$scan_in getNet]
    set elements {}
    while {1} {
        if {$net eq "NULL"} {
            lappend problems "chain $chain: open after [llength $elements] elements"
            break
        }
        set loads [scan_loads $net]
        if {[llength $loads] == 1 && [lindex $loads 0 0] eq "port"} break
        if {[llength $loads] != 1} {
            lappend problems "chain $chain: [llength $loads] scan loads on [$net getName]"
            break
        }
        lassign [lindex $loads 0] kind name pin
        if {[llength $elements] > 20000} {
            lappend problems "chain $chain: loop at $name"
            break
        }
        lappend elements [list $kind [string map {\\ ""} $name] $pin [clock_of $name]]
        set net [output_net [$block findInst $name]]
    }
    lappend chains $elements
}
if {![llength $chains]} {
    error "scan_hops: no scan_in ports in $database"
}

# ---------------------------------------------------------------------------
# Hops between clocks
# ---------------------------------------------------------------------------
# A hop joins two flip-flops in a row on a chain. Its hold is read at the
# capturing scan input, and at the latch input where a latch sits between.
proc hold_slack {pin_name} {
    set ends [find_timing_paths -path_delay min -to [get_pins [exact $pin_name]] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return untimed
    }
    format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set rows      {}
set hops      0
set latch_sum 0
set worst     {}
set chain     -1
foreach elements $chains {
    incr chain
    set launch  ""
    set between {}
    foreach element $elements {
        lassign $element kind name pin clock
        if {$kind eq "latch"} {
            lappend between $element
            incr latch_sum
            continue
        }
        if {$launch ne ""} {
            lassign $launch - launch_name - launch_clock
            if {$launch_clock ne $clock || [llength $between]} {
                incr hops
                set faults      {}
                set latch_name  -
                set latch_clock -
                set latch_slack -
                if {[llength $between] != 1} {
                    lappend faults "[llength $between] lockup latches"
                } else {
                    lassign [lindex $between 0] - latch_name latch_pin latch_clock
                    set latch_slack [hold_slack $latch_name/$latch_pin]
                    if {$latch_clock ne $launch_clock} {
                        lappend faults "latch on $latch_clock, not the launching clock"
                    }
                }
                set slack [hold_slack $name/$pin]
                if {"untimed" in [list $latch_slack $slack]} {
                    lappend faults "hold not timed"
                } elseif {$slack < 0 || ($latch_slack ne "-" && $latch_slack < 0)} {
                    lappend faults "hold missed"
                }
                if {$slack ne "untimed" && ($worst eq "" || $slack < [lindex $worst 0])} {
                    set worst [list $slack $name/$pin]
                }
                set status [expr {[llength $faults] ? [join $faults ", "] : "ok"}]
                if {[llength $faults]} {
                    lappend problems "$launch_name ($launch_clock) to $name ($clock): $status"
                }
                lappend rows [join [list $corner $chain $launch_name $launch_clock $latch_name $latch_clock \
                    $latch_slack $name $clock $slack $status] \t]
            }
        }
        set launch  $element
        set between {}
    }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$hops == 0} {
    lappend problems "no hop between clocks found on [llength $chains] chains"
}
if {$report ne ""} {
    if {![file exists $report]} {
        lappend problems "stitch report $report not found"
    } else {
        set channel [open $report r]
        set reported 0
        foreach line [split [read $channel] \n] {
            if {[regexp {^\s*\d+\s+\d+\s+(\d+)\s*$} $line -> count]} {
                incr reported $count
            }
        }
        close $channel
        if {$reported != $latch_sum} {
            lappend problems "$latch_sum lockup latches on the chains, $reported in the stitch report"
        }
    }
}

set channel [open $out_file w]
puts $channel [join {corner chain launch launch_clock latch latch_clock latch_hold_ns capture capture_clock hold_ns status} \t]
puts $channel [join $rows \n]
close $channel

if {[llength $worst]} {
    set worst_text "[lindex $worst 0] ns at [lindex $worst 1]"
} else {
    set worst_text "none timed"
}
puts [format "scan_hops: %s, %d chains, %d hops between clocks, %d lockup latches, worst hop hold %s" \
    $corner [llength $chains] $hops $latch_sum $worst_text]
foreach problem $problems {
    puts "scan_hops: $problem"
}
if {[llength $problems]} {
    puts "scan_hops: FAIL at $corner"
    exit 1
}
puts "scan_hops: PASS at $corner"
