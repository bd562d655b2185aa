# ---------------------------------------------------------------------------
# tapcell.tcl  Row cuts and well taps
# ---------------------------------------------------------------------------

# Rows stop 12 um short of the SRAMs' north and south faces, which leaves room
# for the met4 pins there and keeps the core's met4 straps away from them.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x 2.0 -halo_width_y 12.0
