# ---------------------------------------------------------------------------
# handoff_views.tcl  Abstract LEF and the constraints of each mode
# ---------------------------------------------------------------------------

set out_dir $::env(HANDOFF_DIR)
set mode    $::env(HANDOFF_MODE)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(FLOW_DB)

if {$mode eq "func"} {
    write_abstract_lef $out_dir/brx.lef
}

# ---------------------------------------------------------------------------
# Mode constraints on the built tree
# ---------------------------------------------------------------------------
# Port delays are written against the register that stands nearest the
# mean clock arrival, as sign-off reads them.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {slow max fast min} {
    set spef $::env(HANDOFF_WORK)/mode_$mode.$corner.spef
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $spef
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
set mode_sdc_variable BRX_[string toupper $mode]_SDC
if {[info exists ::env($mode_sdc_variable)]} {
    source $::env($mode_sdc_variable)
} else {
    source constraints/brx_$mode.sdc
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out_dir/brx_$mode.sdc
