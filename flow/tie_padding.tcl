# ---------------------------------------------------------------------------
# tie_padding.tcl  Spacing around tie cells before legalization
# ---------------------------------------------------------------------------

# A conb_1 abutting some cells breaks the npc.2 rule, so every tie cell keeps
# one site free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
