# ---------------------------------------------------------------------------
# config_g100.mk  Layout flow settings of the 100 MHz grade
# ---------------------------------------------------------------------------

BRX_BUILD := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)/build/g100
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
export SDC_FILE     = $(BRX_ROOT)/constraints/brx_g100_func.sdc
export BRX_MODE_SDC = $(SDC_FILE) $(BRX_ROOT)/constraints/brx_g100_shift.sdc

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/g100/after_global_place.tcl
