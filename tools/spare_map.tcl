# ---------------------------------------------------------------------------
# spare_map.tcl  gatesyn mapping of an ECO piece onto spare cell types
# ---------------------------------------------------------------------------
# gatesyn tools/spare_map.tcl PIECE.v TOP OUT.v CELLS

lassign $argv piece_file top out_file cells
set cell_lib_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set_thread_count 1

# Library: the spare clusters' types only
read_liberty $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {[lsearch -exact $cells $name] < 0} {
        lappend barred $name
    }
}
set_dont_use $barred

# Piece
read_verilog $piece_file
link_design $top
synthesize -goal area
write_verilog $out_file
