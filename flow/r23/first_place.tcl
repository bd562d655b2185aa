# ---------------------------------------------------------------------------
# first_place.tcl  Clock sinks seeded, then the first placement of 2.1
# ---------------------------------------------------------------------------

set r23_dir [file dirname [info script]]
source $r23_dir/seed_sinks.tcl
source [file dirname $r23_dir]/g100/first_place.tcl
