# ---------------------------------------------------------------------------
# clock_trunk.tcl  core_clk trunk, then the leaf gates held in place
# ---------------------------------------------------------------------------

set lp_dir [file dirname [info script]]
source [file join [file dirname $lp_dir] clock_trunk.tcl]

# The trunk's three buffers (pin, root and always-on) come as clkbuf_16 from
# the 2.0 script. buf_16 drives the same loads in less time at
# ss_100C_1v60 (0.299 against 0.353 ns into 100 fF with a 0.15 ns edge, the
# kit's Liberty), and every core_clk register lies behind two of them.
set trunk_cell [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
if {$trunk_cell eq "NULL"} { error "clock_trunk: no cell $::env(CLOCK_TRUNK_CELL)" }
foreach buffer [list $pin_buffer $root_buffer $always_on_buffer] {
    set inst [$block findInst [get_full_name $buffer]]
    if {$inst eq "NULL"} { error "clock_trunk: no trunk buffer [get_full_name $buffer]" }
    unset_dont_touch $buffer
    $inst swapMaster $trunk_cell
    set_dont_touch $buffer
}
puts "clock_trunk: trunk buffers now $::env(CLOCK_TRUNK_CELL)"
if {$::env(LEAF_BANKS)} { source $lp_dir/leaf_banks.tcl }
if {$::env(CLOCK_REGIONS)} { source $lp_dir/clock_regions.tcl }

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

# The tree is built and balanced on 2.1's clock wire figures. Placement
# repair and timing repair after the tree keep the platform's (post_cts.tcl).
source $lp_dir/clock_rc.tcl
