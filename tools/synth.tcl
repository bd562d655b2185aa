# ---------------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of brx
# ---------------------------------------------------------------------------
# gatesyn tools/synth.tcl SOURCES.f OUT_DIR VIEWS_DIR SDC

lassign $argv source_list out_dir views_dir sdc_file
set top          brx
set threads      8
set sram_master  sky130_sram_2kbyte_1rw1r_32x512_8
set platform_dir $env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
set_thread_count $threads
read_liberty $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $views_dir/${sram_master}_slow.lib
read_lef -tech $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $views_dir/$sram_master.lef

# Only plain, reset and set flip-flops, which the scan swap maps to sdfxtp,
# sdfrtp and sdfstp. Scan cells, enable flops, latches and the cells that
# the layout flow bars stay out.
set_dont_use {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dfxbp* sky130_fd_sc_hd__dfrbp* sky130_fd_sc_hd__dfsbp*
    sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrtn*
    sky130_fd_sc_hd__dl*
    sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*
}

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
set channel [open $source_list r]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[string match "-I *" $line]} {
        read_rtl -include [string trim [string range $line 3 end]]
    } else {
        read_rtl -top $top $line
    }
}
close $channel

# ---------------------------------------------------------------------------
# Registers and design rules
# ---------------------------------------------------------------------------
# Every register of the source keeps its flip-flop and its polarity, so that
# sign-off can pair the netlist with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

# Clock gates inferred on enable registers, for the grades whose flow sets
# BRX_CLOCK_GATE_CELL and BRX_CLOCK_GATE_BITS (fewest and most bits behind
# one gate), and BRX_CLOCK_GATE_EXCEPT (register patterns left ungated).
# Without them the netlist is that of the earlier releases.
set clock_gating [expr {[info exists env(BRX_CLOCK_GATE_CELL)] && $env(BRX_CLOCK_GATE_CELL) ne ""}]
if {$clock_gating} {
    lassign $env(BRX_CLOCK_GATE_BITS) min_bits max_bits
    set except {}
    if {[info exists env(BRX_CLOCK_GATE_EXCEPT)] && $env(BRX_CLOCK_GATE_EXCEPT) ne ""} {
        set except [list -except $env(BRX_CLOCK_GATE_EXCEPT)]
    }
    set_clock_gating -cells $env(BRX_CLOCK_GATE_CELL) -min_bits $min_bits -max_bits $max_bits {*}$except
}

link_design $top

# The regional clock gates are instantiated in the RTL and must stay as they are.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

read_sdc -read_dir /opt/signoff $sdc_file

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v

# The equivalence job of a gated netlist needs the gates' hints.
if {$clock_gating} {
    write_hints $out_dir/hints
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
# The floorplan is sized from the standard-cell and macro areas written here.
set cell_area  0.0
set cell_count 0
set macro_area 0.0
set macros     0
foreach cell [get_cells -hierarchical *] {
    set area [get_property [get_lib_cells -of_objects $cell] area]
    if {[get_property $cell ref_name] eq $sram_master} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set report [open $out_dir/synth_area.rpt w]
puts $report [format "%-16s %12.1f" cell_area_um2  $cell_area]
puts $report [format "%-16s %12d"   cell_count     $cell_count]
puts $report [format "%-16s %12.1f" macro_area_um2 $macro_area]
puts $report [format "%-16s %12d"   macro_count    $macros]
close $report

report_results
report_checks -path_count 5
