# ---------------------------------------------------------------------------
# config.mk  Layout flow settings for brx
# ---------------------------------------------------------------------------

BRX_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BRX_BUILD ?= $(BRX_ROOT)/build/brx
FLOW_DIR  := $(BRX_ROOT)/flow

include $(BRX_ROOT)/tools/tools.mk

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
export DESIGN_NAME     = brx
export DESIGN_NICKNAME = brx
export PLATFORM        = sky130hd
export WORK_HOME       = $(BRX_BUILD)/orfs
export NUM_CORES       = 8

export SYNTH_NETLIST_FILES = $(BRX_BUILD)/synth/synth.v
export SDC_FILE            = $(BRX_ROOT)/constraints/brx_func.sdc
export BRX_MODE_SDC        = $(SDC_FILE) $(BRX_ROOT)/constraints/brx_shift.sdc
export POST_SYNTH_TCL      = $(FLOW_DIR)/flow_constraints.tcl

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------
SRAM_MASTER   = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS    = $(BRX_BUILD)/views
CELL_LIB_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export ADDITIONAL_LEFS = $(SRAM_VIEWS)/$(SRAM_MASTER).lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/$(SRAM_MASTER)_slow.lib
export ADDITIONAL_GDS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_MASTER).gds

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_VIEWS)/$(SRAM_MASTER)_slow.lib
export FAST_LIB_FILES  = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_VIEWS)/$(SRAM_MASTER)_fast.lib

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# DIE_AREA and CORE_AREA come from the synthesized cell area, and keep the
# outline of the RTL freeze from then on.
FROZEN_DIE_SIZE = 3755.90 1890.40
-include $(BRX_BUILD)/floorplan.mk

export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
# Rows are cut around the SRAMs and the channels carry their own keep-outs,
# so the macro placer adds no halo blockages.
export MACRO_PLACE_HALO    = 0 0
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/check_grid.tcl

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H           = met3
export IO_PLACER_V           = met2

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/first_place.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/io_pins.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/check_placed.tcl
export PLACE_DENSITY                 = 0.50
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 0

# ---------------------------------------------------------------------------
# Placement repair
# ---------------------------------------------------------------------------
# Clock gates, their enables and the SRAM read capture are placed before
# repair, so that repair sizes their nets as they will stand.
export PRE_RESIZE_TCL       = $(FLOW_DIR)/clock_root.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/tie_padding.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The trunk and the root are built by PRE_CTS_TCL. Timing is repaired in
# POST_CTS_TCL, once the functional constraints are read on the built tree.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export CTS_ARGS               = -max_skew 0.3 -apply_ndr root_only
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 0.10
export HOLD_SLACK_MARGIN      = 0.10

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/antenna_repair.tcl
# Antennas are repaired in POST_GLOBAL_ROUTE_TCL with a ratio margin instead.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ---------------------------------------------------------------------------
# Metal fill
# ---------------------------------------------------------------------------
export USE_FILL = 1
