# ---------------------------------------------------------------------------
# after_global_place.tcl  Placement checks, then the spare clusters
# ---------------------------------------------------------------------------

set g100_dir [file dirname [info script]]
source [file dirname $g100_dir]/check_placed.tcl
source $g100_dir/spare_cells.tcl
