# ---------------------------------------------------------------------------
# clock_pins.tcl  Every pin of the core_clk network with its arrival
# ---------------------------------------------------------------------------
# Run by the layout tool with
#   PINS_DB      layout database (.odb)
#   PINS_SDC     its constraints
#   PINS_CORNER  ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95
#   PINS_MODE    estimate (placement estimate), or nom or max (extraction
#                with the kit's rules of that name)
#   PINS_OUT     table to write; the parasitics go beside it as .spef
# and, where given, PINS_CLOCK_RC, a file of clock wire figures sourced after
# the platform's own (the 2.1 figures). The table lists, for every net of the
# network from the core_clk port down to the register clock pins, its driver
# and load pins with place, cell, arrivals and slews of both edges at the corner, without
# derates. scripts/clock_adder.py joins tables of two readings.

set corner $::env(PINS_CORNER)
set mode   $::env(PINS_MODE)
set out    $::env(PINS_OUT)
set kit    $::env(PDK_ROOT)/sky130A/libs.ref
set sram   sky130_sram_2kbyte_1rw1r_32x512_8

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
read_db $::env(PINS_DB)

# The written constraints name the slow library's port driver, so they are
# read without it.
set channel [open $::env(PINS_SDC) r]
set kept {}
foreach line [split [read $channel] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend kept $line
    }
}
close $channel
set corner_sdc [file rootname $out].sdc
set channel [open $corner_sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $corner_sdc
set_propagated_clock [all_clocks]
unset_timing_derate

source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set figures "the platform's"
if {[info exists ::env(PINS_CLOCK_RC)] && $::env(PINS_CLOCK_RC) ne ""} {
    source $::env(PINS_CLOCK_RC)
    set figures [file tail $::env(PINS_CLOCK_RC)]
}

set spef [file rootname $out].spef
switch $mode {
    estimate {
        estimate_parasitics -placement -spef_file $spef
    }
    nom - max - min {
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$mode.calibre
        write_spef $spef
        read_spef $spef
    }
    default { error "clock_pins: unknown mode $mode" }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pass_through {^sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|clkdlybuf4s\d+|clkinv|clkinvlp|inv|dlygate4sd\d+|dlymetal6s\d+s|s?dlclkp)_\d+$}

proc pin_row {net iterm role} {
    set inst   [$iterm getInst]
    set name   [$inst getName]/[[$iterm getMTerm] getName]
    set pin    [get_pins $name]
    set rise   [get_property $pin arrival_max_rise]
    set fall   [get_property $pin arrival_max_fall]
    set slew_r [get_property $pin slew_max_rise]
    set slew_f [get_property $pin slew_max_fall]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        lassign [$inst getLocation] x y
    }
    format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%s\t%s\t%s\t%s" [$net getName] $role $name [[$inst getMaster] getName] \
        [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $rise $fall $slew_r $slew_f
}

set rows {}
set seen {}
set queue [list [[$block findBTerm core_clk] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend rows [pin_row $net $iterm driver]
            # the driver's input pin, for the cell's own delay
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                    lappend rows [pin_row $net $input driver_input]
                }
            }
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[regexp $pass_through $master] && $pin in {A CLK}} {
            lappend rows [pin_row $net $iterm load]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        } elseif {$pin in {CLK CLK_N GATE GATE_N clk0 clk1}} {
            lappend rows [pin_row $net $iterm sink]
        }
    }
}

set channel [open $out w]
puts $channel "# core_clk network, $corner, parasitics $mode, clock wire figures $figures, layout $::env(PINS_DB)"
puts $channel [join {net role pin cell x_um y_um rise_ns fall_ns rise_slew_ns fall_slew_ns} \t]
puts $channel [join $rows \n]
close $channel
puts "clock_pins: [dict size $seen] nets, [llength $rows] pins, $corner, $mode, written to $out"
