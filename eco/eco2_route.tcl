# ---------------------------------------------------------------------------
# eco2_route.tcl  Router session on the scratch design
# ---------------------------------------------------------------------------

set flow_dir [file join [file dirname [info script]] .. flow]
foreach lef $::env(ECO2_LEFS) {
    read_lef $lef
}
read_def $::env(ECO2_SCRATCH_DEF)
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
puts "eco2_route: [llength [$block getInsts]] cells, [llength [$block getNets]] nets read"

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# The layer margins are those of the released route.
source $flow_dir/route_setup.tcl
set_routing_layers -signal $::env(ECO2_LAYERS)
set start [clock milliseconds]
global_route -verbose
puts "eco2_route: global route [expr {([clock milliseconds] - $start) / 1000.0}] s"

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
lassign [split $::env(ECO2_LAYERS) -] bottom top
set start [clock milliseconds]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(ECO2_DRC_REPORT) \
    -verbose 1 {*}[expr {[info exists ::env(ECO2_ROUTE_ARGS)] ? $::env(ECO2_ROUTE_ARGS) : ""}]
puts "eco2_route: detailed route [expr {([clock milliseconds] - $start) / 1000.0}] s"

# The splice takes wiring only, so a cell that the router adds would be lost.
if {[llength [$block getInsts]] != $cells} {
    error "eco2_route: the router added [expr {[llength [$block getInsts]] - $cells}] cells"
}
write_def $::env(ECO2_ROUTED_DEF)
