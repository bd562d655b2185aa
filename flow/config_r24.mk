# ---------------------------------------------------------------------------
# config_r24.mk  Layout flow settings of release 2.4
# ---------------------------------------------------------------------------

# Release 2.4 is ECO 3 on the routed database of 2.3 (eco/eco3.mk), and its
# finishing steps and views keep the settings of 2.3
BRX_BUILD := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)/build/r24
include $(dir $(lastword $(MAKEFILE_LIST)))config_r23.mk
