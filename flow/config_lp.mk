# ---------------------------------------------------------------------------
# config_lp.mk  Layout flow settings of release 2.1
# ---------------------------------------------------------------------------

# Release 2.3 takes these settings into a build folder of its own
ifndef BRX_BUILD
BRX_BUILD := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)/build/lp
endif
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
export SDC_FILE     = $(BRX_ROOT)/constraints/brx_g100_func.sdc
export BRX_MODE_SDC = $(SDC_FILE) $(BRX_ROOT)/constraints/brx_g100_shift.sdc

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# Enable registers below the regional and lane gates get leaf clock gates
# of the strongest size. With a 0.22 ns edge at its clock pin, sdlclkp_4
# drives its bank with a 150 ps edge up to 23.5 fF and within 0.45 ns up to
# 32 fF at ss_100C_1v60 (the kit's Liberty): ten clock pins of 1.7 to 2.3 fF
# leave about 87 um of wire under 32 fF. The tree builder puts one buffer
# below most gates all the same (run 028). Below four bits the gate's own
# clock pin (4.0 fF) outweighs the pins that it stops.
export BRX_CLOCK_GATE_CELL   = sky130_fd_sc_hd__sdlclkp_4
export BRX_CLOCK_GATE_BITS   = 4 10
# Only registers below the regional and lane gates are gated. Leaf gates on
# the always-on branch (the register bank's event counters) took the tree
# step's insertion delay at ss_100C_1v60 from 3.12 to 3.45 ns to 3.78 to
# 4.01 ns, since that branch starts at the root and the whole tree is
# balanced against it.
export BRX_CLOCK_GATE_EXCEPT = u_register_bank.* u_clock_control.*

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Clock gating takes the enable multiplexers out, so the netlist sizes a
# core below the frozen outline, which stays.
export FROZEN_LEAST_CHANGE = -0.05
# The test enable of every leaf gate is joined to scan_en after the swap.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/lp/scan_swap.tcl

# Every signal pin is copied from the layout of release 1.1, with the
# floorplan and again before global placement, since the flow's pin
# placement step runs in any case. Release 1.1 keeps the pins of 1.0 shape
# for shape (its frozen check), so they are read from 1.0's placement, which
# builds in a few minutes; the grade's own frozen check compares them with
# the 1.1 layout.
export FOOTPRINT_TCL    = $(FLOW_DIR)/g100/release_pins.tcl
export RELEASE_PINS_DEF = $(BRX_ROOT)/build/brx/placed.def
# The channel west of u_rng_ram carries the register port, the ranging
# table's write port and the east-face pins of u_port3_ram_b, and overflowed
# at 50 um. It takes 30 um of the east channel, which carries only the
# table's read address.
export RNG_CHANNEL      = 80

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/g100/macro_place.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/g100/first_place.tcl
export PRE_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/g100/release_pins.tcl
# Cells fill about a sixth of the free rows. Global placement packs them to
# 0.39 rather than the 0.50 that also sizes the bands, so that the decoder's
# field arithmetic in the centre band spreads out.
export PLACE_DENSITY_LB_ADDON       = 0.25
# The syndrome stage fans every byte of a beat into sixteen multiply and
# accumulate networks, whose wiring formed the last hot spot. Placement
# that looks at routes widens the cells there.
export GPL_ROUTABILITY_DRIVEN       = 1

# ---------------------------------------------------------------------------
# Placement repair
# ---------------------------------------------------------------------------
export PRE_RESIZE_TCL = $(FLOW_DIR)/g100/before_resize.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
export PRE_CTS_TCL       = $(FLOW_DIR)/lp/clock_trunk.tcl
# The tree is built of buffers and inverters of one stage each. The
# builder's own choice took in bufinv and bufbuf cells of two and three
# stages, which took 0.41 to 0.54 ns a level on the decoder's and the ports'
# long branches, where clkinv_16 and inv_16 took 0.17 to 0.27 ns over as
# much wire (run 028).
CLOCK_TREE_CELLS := $(foreach size,1 2 4 6 8 12 16,sky130_fd_sc_hd__buf_$(size)) \
                    $(foreach size,1 2 4 8 16,sky130_fd_sc_hd__clkbuf_$(size)) \
                    $(foreach size,1 2 4 6 8 12 16,sky130_fd_sc_hd__inv_$(size)) \
                    $(foreach size,1 2 4 8 16,sky130_fd_sc_hd__clkinv_$(size))
export CTS_ARGS = -max_skew 0.3 -apply_ndr root_only -buf_list {$(CLOCK_TREE_CELLS)}
# Clock wire figures of 2.1 (calibrated to the slow corner's extraction),
# read by the tree step and by both readings of the tree on placed wires
export CLOCK_WIRE_FIGURES = $(FLOW_DIR)/lp/clock_rc.tcl
export CLOCK_TRUNK_CELL   = sky130_fd_sc_hd__buf_16
# After the tree, a region whose earliest register lies more than this
# before the latest of core_clk (ns, estimate) is delayed at its gate
# (flow/lp/clock_balance.tcl).
export CLOCK_REGION_SKEW  = 0.45
# Leaf gates far from their banks move to them, and wide banks are split
# between copies of their gate (flow/lp/leaf_banks.tcl), in um.
export LEAF_BANKS         = 0
export LEAF_MOVE_DISTANCE = 100
export LEAF_SPLIT_SPAN    = 200
# core_clk below the root is built by flow/lp/clock_regions.tcl: taps of
# at most CLOCK_TAP_PINS clock pins within CLOCK_TAP_SPAN um, a feed of
# inverters at most CLOCK_REACH um apart that drive at most CLOCK_FANOUT
# loads, and the taps balanced to within CLOCK_BALANCE ns.
export CLOCK_REGIONS  = 0
export CLOCK_TAP_PINS = 16
export CLOCK_TAP_SPAN = 150
export CLOCK_REACH    = 600
export CLOCK_FANOUT   = 3
export CLOCK_BALANCE  = 0.15
# The flow's hold after the routed ECO stage came within 4 ps of sign-off's
# (+0.086 against +0.083 ns), and that stage keeps its own margin on
# extracted wires, so placement and tree repair pad no end that meets hold.
export HOLD_SLACK_MARGIN = -0.001

# Placement's timing repair keeps buffers from passes at far more overflow
# and slack than the layout ends with. After the repair on the built tree,
# every repeater on a path with more than a tenth of the period of setup
# slack is taken out, design and timing repair put back what slew, load and
# timing need, and gates are sized down on paths with slack.
export POST_CTS_TCL    = $(FLOW_DIR)/lp/post_cts.tcl
export RECOVERY_SLACK  = 1.0
export RECOVERY_REPORT = $(BRX_BUILD)/reports/area_recovery.rpt

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# The floorplan check holds the grade to the strap ends of release 1.1,
# which the sign-off configurations take as their power sources.
export CHECK_RNG_CHANNEL = $(RNG_CHANNEL)
export CHECK_STRAP_ENDS  = $(BRX_ROOT)/signoff/brx_shared.toml
