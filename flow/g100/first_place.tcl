# ---------------------------------------------------------------------------
# first_place.tcl  First global placement and scan stitch, pins fixed
# ---------------------------------------------------------------------------

# The pins are those of the release, placed with the floorplan, so the
# first placement starts from them and the pin placer does not run.
set g100_dir [file dirname [info script]]

global_placement -density $::env(PLACE_DENSITY)

source [file dirname $g100_dir]/scan_stitch.tcl
