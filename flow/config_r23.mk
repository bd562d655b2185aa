# ---------------------------------------------------------------------------
# config_r23.mk  Layout flow settings of release 2.3
# ---------------------------------------------------------------------------

# Release 2.3 is laid out afresh from its RTL on the settings of 2.1
BRX_BUILD := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)/build/r23
include $(dir $(lastword $(MAKEFILE_LIST)))config_lp.mk
