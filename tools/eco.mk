# ---------------------------------------------------------------------------
# eco.mk  Team tools of the ECO stages
# ---------------------------------------------------------------------------

# Mapping of an ECO piece onto the spare cell types; the stage adds
# PIECE.v TOP OUT.v CELLS
spare_map_command = $(SYNTH_TOOL) $(TOOLS_DIR)spare_map.tcl
