# ---------------------------------------------------------------------------
# route_setup.tcl  Routing resources for global routing
# ---------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/tie_padding.tcl

# Only met1 keeps a margin, for pin access under the rails. Margins on met2
# to met4 cut the capacity of the SRAM channels, and detailed routing fills
# those layers without one.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.05
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
