# ---------------------------------------------------------------------------
# clock_trunk.tcl  core_clk trunk, then the leaf gates held in place
# ---------------------------------------------------------------------------

set lp_dir [file dirname [info script]]
source [file join [file dirname $lp_dir] clock_trunk.tcl]

# The tree builder sizes each gate by the load it sees at first, a single
# buffer, and took about 700 of the leaf gates down to sdlclkp_1 and
# sdlclkp_2, which are slower than sdlclkp_4 at the same load. The leaf
# gates keep their size and place, as the regional gates do.
set leaf_gates 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    if {[string match u_clock_control.*.u_cell [$inst getName]]} continue
    $inst setPlacementStatus FIRM
    set_dont_touch [sta::db_to_sta_inst $inst]
    incr leaf_gates
}
puts "clock_trunk: $leaf_gates leaf gates held at their size and place"
