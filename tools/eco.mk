# ---------------------------------------------------------------------------
# eco.mk  Team tools of the ECO stages
# ---------------------------------------------------------------------------

# Mapping of an ECO piece onto the spare cell types; the stage adds
# PIECE.v TOP OUT.v CELLS
spare_map_command = $(SYNTH_TOOL) $(TOOLS_DIR)spare_map.tcl

# The metal-only ECO's route cures antennas with metal bridges alone, since
# it may add no diode or repeater.
ECO2_ROUTE_ARGS ?= -bridge_antennas
