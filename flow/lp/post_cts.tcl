# ---------------------------------------------------------------------------
# post_cts.tcl  Timing repair on the built tree, then area recovery
# ---------------------------------------------------------------------------

set lp_dir [file dirname [info script]]
source [file join [file dirname $lp_dir] post_cts.tcl]
source $lp_dir/area_recovery.tcl
