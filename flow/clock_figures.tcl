# ---------------------------------------------------------------------------
# clock_figures.tcl  Clock report of a saved flow database
# ---------------------------------------------------------------------------

set flow_dir [file dirname [info script]]

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]

# Routed wires are extracted with the kit's slow rules, placed ones estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef [file rootname $::env(CLOCK_REPORT)].spef
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# The targets are for the tree itself, so the OCV derates of the
# constraints are taken off before the arrivals are read.
unset_timing_derate
source $flow_dir/clock_report.tcl
