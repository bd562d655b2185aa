# ---------------------------------------------------------------------------
# post_cts.tcl  Constraints on the built tree, then timing repair
# ---------------------------------------------------------------------------

set flow_dir [file dirname [info script]]

# Trunk rule
set pin_net    [get_nets -of_objects [get_ports core_clk]]
set pin_buffer [get_cells -of_objects [get_pins -of_objects $pin_net -filter "direction == input"]]
set trunk_net  [get_nets -of_objects [get_pins -of_objects $pin_buffer -filter "direction == output"]]
assign_ndr -ndr clock_trunk_rule -net [get_full_name $trunk_net]

# Port budgets count from the mean clock arrival at the registers, which
# the functional constraints can only find once the tree is built. The
# flow's scan_en stays free, as in every stage before.
set ::clock_tree_built 1
source [lindex $::env(BRX_MODE_SDC) 0]
source $flow_dir/flow_constraints.tcl
set_propagated_clock [all_clocks]

# scan_en is static in both modes and changes only between them, so its
# paths to the scan enable pins have no setup check at the functional clock
# rate. Left free for hold repair, they would take the setup repair's effort.
# This exception stands in the flow's constraints only.
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement

repair_timing_helper

source $flow_dir/tie_padding.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
