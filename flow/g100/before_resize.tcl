# ---------------------------------------------------------------------------
# before_resize.tcl  Clock root and read capture placed, then spare cells
# ---------------------------------------------------------------------------

# The spare clusters follow the registers where they will stand, so they
# are placed once the clock root has taken the enable flip-flops and the
# read capture has gone to the SRAM read faces.
set g100_dir [file dirname [info script]]
source [file dirname $g100_dir]/clock_root.tcl
source $g100_dir/spare_cells.tcl
