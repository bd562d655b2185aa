# ---------------------------------------------------------------------------
# config_r23.mk  Layout flow settings of release 2.3
# ---------------------------------------------------------------------------

# Release 2.3 is laid out afresh from its RTL on the settings of 2.1
ifndef BRX_BUILD
BRX_BUILD := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)/build/r23
endif
include $(dir $(lastword $(MAKEFILE_LIST)))config_lp.mk

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Flip-flops and clock gates start where 2.1's global placement put them
# (flow/r23/seed_sinks.tcl), so that the clock tree is built on 2.1's sinks.
export SEED_PLACEMENT_DEF           = $(BRX_ROOT)/build/lp/placed.def
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/r23/first_place.tcl
export PRE_RESIZE_TCL               = $(FLOW_DIR)/r23/before_resize.tcl
