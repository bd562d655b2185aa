# ---------------------------------------------------------------------------
# first_place.tcl  Pins, first global placement and scan stitch
# ---------------------------------------------------------------------------

# The chains are stitched by location, so the cells get a first placement
# with the pins already in their regions. Pin placement runs again after the
# stitch, for the scan ports.
set flow_dir [file dirname [info script]]
source $flow_dir/io_pins.tcl
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

global_placement -density $::env(PLACE_DENSITY)

source $flow_dir/scan_stitch.tcl
