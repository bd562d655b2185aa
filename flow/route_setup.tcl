# ---------------------------------------------------------------------------
# route_setup.tcl  Routing resources for global routing
# ---------------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/tie_padding.tcl

# Only met1 keeps a margin, for pin access under the rails. The vertical
# traffic between the north row's east end and u_rng_ram fills met2 to met4
# to their full capacity, and detailed routing closes it without one.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.05
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
