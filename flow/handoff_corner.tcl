# ---------------------------------------------------------------------------
# handoff_corner.tcl  Liberty model and SPEF of one corner
# ---------------------------------------------------------------------------

set out_dir     $::env(HANDOFF_DIR)
set corner      $::env(HANDOFF_CORNER)
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set rules_dir   $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set cell_dir    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

switch $corner {
    ss_100C_1v60 {
        set libraries $::env(SLOW_LIB_FILES)
        set rules     max
    }
    tt_025C_1v80 {
        set libraries [list $cell_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
            $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram_master}_TT_1p8V_25C.lib]
        set rules     nom
    }
    ff_n40C_1v95 {
        set libraries $::env(FAST_LIB_FILES)
        set rules     min
    }
    default {
        error "handoff_corner: unknown corner $corner"
    }
}

foreach library $libraries {
    read_liberty $library
}
read_db $::env(FLOW_DB)

extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
write_spef $out_dir/brx_$corner.spef
read_spef $out_dir/brx_$corner.spef

# ---------------------------------------------------------------------------
# Constraints without the port drivers
# ---------------------------------------------------------------------------
# A driving cell on the clock ports would be counted into every arc of the
# model, so the functional constraints are read from a copy without the
# set_driving_cell lines.
set model_dir $::env(HANDOFF_WORK)/$corner
set func_sdc  [expr {[info exists ::env(BRX_FUNC_SDC)] ? $::env(BRX_FUNC_SDC) : "constraints/brx_func.sdc"}]
file mkdir $model_dir
foreach source [list $func_sdc constraints/brx_common.sdc] {
    set name [file tail $source]
    set channel [open $source r]
    set text [read $channel]
    close $channel
    set kept {}
    foreach line [split $text \n] {
        if {![regexp {^\s*set_driving_cell\M} $line]} {
            lappend kept $line
        }
    }
    set text [string map [list constraints/brx_common.sdc $model_dir/brx_common.sdc] [join $kept \n]]
    set channel [open $model_dir/$name w]
    puts -nonewline $channel $text
    close $channel
}

set ::clock_tree_built 1
source $model_dir/[file tail $func_sdc]
set_propagated_clock [all_clocks]
write_timing_model -library_name brx_$corner $out_dir/brx_$corner.lib
