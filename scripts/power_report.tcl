# ---------------------------------------------------------------------------
# power_report.tcl  Power of brx from one activity window
# ---------------------------------------------------------------------------
# Run by the layout tool with POWER_NETLIST, POWER_ACTIVITY, POWER_SCOPE and
# POWER_OUT set, and POWER_SPEF where extracted parasitics exist. POWER_OUT is
# a prefix: _groups.json, _cells.json and _cells.tsv are added to it.

proc fail {message} {
    puts "power_report: FAIL, $message"
    exit 1
}

foreach name {POWER_NETLIST POWER_ACTIVITY POWER_SCOPE POWER_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {POWER_NETLIST POWER_ACTIVITY} {
    if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
        fail "$::env($name) is missing or empty"
    }
}
set out $::env(POWER_OUT)

# ---------------------------------------------------------------------------
# Design and activity
# ---------------------------------------------------------------------------
set kit $::env(PDK_ROOT)/sky130A/libs.ref

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_verilog $::env(POWER_NETLIST)
link_design brx
puts "power_report: netlist $::env(POWER_NETLIST)"
read_sdc [expr {[info exists ::env(BRX_FUNC_SDC)] ? $::env(BRX_FUNC_SDC) : "constraints/brx_func.sdc"}]

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    if {![file isfile $::env(POWER_SPEF)]} {
        fail "$::env(POWER_SPEF) not found"
    }
    read_spef $::env(POWER_SPEF)
    puts "power_report: parasitics from $::env(POWER_SPEF)"
} else {
    puts "power_report: no parasitics, pin loads only"
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation

# ---------------------------------------------------------------------------
# Power by group and by cell
# ---------------------------------------------------------------------------
set cells [get_cells *]
report_power -format json -digits 6 > ${out}_groups.json
report_power -instances $cells -format json -digits 6 > ${out}_cells.json

# Each cell is given the group that report_power counts it in: macros first,
# then cells whose outputs all lie on a clock network, then sequential cells.
# The summary adds the cells up again and fails unless the sums match.
set table [open ${out}_cells.tsv w]
puts $table "cell\tlib_cell\tgroup"
foreach cell $cells {
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        set group macro
    } else {
        set on_clock 1
        foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
            if {![sta::is_clock $pin]} {
                set on_clock 0
                break
            }
        }
        if {$on_clock && [get_property $cell is_clock_gate]} {
            set group clock_gate
        } elseif {$on_clock} {
            set group clock_buffer
        } elseif {[get_property $cell is_sequential]} {
            set group sequential
        } else {
            set group combinational
        }
    }
    puts $table "[get_full_name $cell]\t[get_property $cell ref_name]\t$group"
}
close $table
puts "power_report: [llength $cells] cells written to ${out}_cells.tsv"
