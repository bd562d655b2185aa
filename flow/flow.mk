# ---------------------------------------------------------------------------
# flow.mk  Synthesis, layout, hand-off views and pictures
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Release
# ---------------------------------------------------------------------------
# GRADE selects what the stages build: 1.0, the released layout from which
# ECO 1 makes release 1.1, g100, the 100 MHz grade (release 2.0), lp, its
# power and area recovery (release 2.1), r23, release 2.3 on the settings of
# 2.1, or r24, release 2.4, which ECO 3 makes from the routed database of 2.3.
# Each has its own sources and build folder.
GRADE ?= 1.0

ifeq ($(GRADE),1.0)
FLOW_CONFIG    := $(abspath flow/config.mk)
FLOW_CONFIG_FILES := flow/config.mk
FLOW_BUILD     := build/brx
SOURCES        ?= release/1.0/design.json
FUNC_SDC       := constraints/brx_func.sdc
SHIFT_SDC      := constraints/brx_shift.sdc
SIGNOFF_CONFIG := signoff/brx.toml
else ifeq ($(GRADE),g100)
FLOW_CONFIG    := $(abspath flow/config_g100.mk)
FLOW_CONFIG_FILES := flow/config.mk flow/config_g100.mk $(sort $(wildcard flow/g100/*.tcl))
FLOW_BUILD     := build/g100
SOURCES        ?= release/2.0/design.json
FUNC_SDC       := constraints/brx_g100_func.sdc
SHIFT_SDC      := constraints/brx_g100_shift.sdc
SIGNOFF_CONFIG := signoff/brx_g100.toml
# The equivalence check's bad input changes a gate in front of a read data
# register of the register bank. The first candidates of the whole netlist
# feed a MAC output register, a lane register and a port buffer register,
# which the equivalence tool's search for a differing run did not reach, so
# its verdict stayed undecided rather than different.
EQUIV_TEST_FLOP := u_register_bank.access_rdata
else ifeq ($(GRADE),lp)
FLOW_CONFIG    := $(abspath flow/config_lp.mk)
FLOW_CONFIG_FILES := flow/config.mk flow/config_g100.mk flow/config_lp.mk \
                     $(sort $(wildcard flow/g100/*.tcl flow/lp/*.tcl))
FLOW_BUILD     := build/lp
SOURCES        ?= release/2.1/design.json
FUNC_SDC       := constraints/brx_g100_func.sdc
SHIFT_SDC      := constraints/brx_g100_shift.sdc
SIGNOFF_CONFIG := signoff/brx_lp.toml
EQUIV_TEST_FLOP := u_register_bank.access_rdata
# Synthesis times the reset ports, so that it can infer clock gates.
SYNTH_SDC      := constraints/brx_lp_synth.sdc
else ifeq ($(GRADE),r23)
FLOW_CONFIG    := $(abspath flow/config_r23.mk)
FLOW_CONFIG_FILES := flow/config.mk flow/config_g100.mk flow/config_lp.mk flow/config_r23.mk \
                     $(sort $(wildcard flow/g100/*.tcl flow/lp/*.tcl flow/r23/*.tcl))
FLOW_BUILD     := build/r23
SOURCES        ?= design.json
FUNC_SDC       := constraints/brx_g100_func.sdc
SHIFT_SDC      := constraints/brx_g100_shift.sdc
SIGNOFF_CONFIG := signoff/brx_r23.toml
# No NAND2 drives the read data register in this netlist, and the search
# for a differing run did not reach an event counter's upper bits, so the
# bad input's gate is the one in front of the register port's request_level.
EQUIV_TEST_FLOP := u_register_bank.u_port.request_level
SYNTH_SDC      := constraints/brx_lp_synth.sdc
else ifeq ($(GRADE),r24)
FLOW_CONFIG    := $(abspath flow/config_r24.mk)
FLOW_CONFIG_FILES := flow/config.mk flow/config_g100.mk flow/config_lp.mk flow/config_r23.mk flow/config_r24.mk \
                     $(sort $(wildcard flow/g100/*.tcl flow/lp/*.tcl flow/r23/*.tcl))
FLOW_BUILD     := build/r24
SOURCES        ?= build/r24/src/design.json
FUNC_SDC       := constraints/brx_g100_func.sdc
SHIFT_SDC      := constraints/brx_g100_shift.sdc
SIGNOFF_CONFIG := signoff/brx_r24.toml
EQUIV_TEST_FLOP := u_register_bank.u_port.request_level
SYNTH_SDC      := constraints/brx_lp_synth.sdc
else
$(error GRADE=$(GRADE) is not a release: give 1.0, g100, lp, r23 or r24)
endif
SYNTH_SDC     ?= $(FUNC_SDC)
export BRX_FUNC_SDC  := $(FUNC_SDC)
export BRX_SHIFT_SDC := $(SHIFT_SDC)

include $(FLOW_CONFIG)

STAMP_DIR    := $(FLOW_BUILD)/stamps
SYNTH_DIR    := $(FLOW_BUILD)/synth
ORFS_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS_MAKE     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG)

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# Sources come from the grade's design file, or from a file list given as
# SOURCES.
ifeq ($(wildcard $(SOURCES)),)
RTL_FILES :=
RTL_INCS  :=
else ifeq ($(suffix $(SOURCES)),.json)
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SOURCES))
RTL_INCS  := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(SOURCES))
else
RTL_FILES := $(shell grep -v '^\s*\(#\|-I\|$$\)' $(SOURCES))
RTL_INCS  := $(shell sed -n 's/^\s*-I\s*//p' $(SOURCES))
endif

MODE_SDC := $(FUNC_SDC) $(SHIFT_SDC) constraints/brx_common.sdc

# A stage runs again when the content of its inputs changes. Each key hashes
# the stage's own files and settings together with the key of the stage before.
content_key = $(shell (echo '$(2)'; cat $(1)) | sha256sum | cut -c1-16)

SYNTH_KEY     := $(call content_key,$(SOURCES) $(RTL_FILES) $(MODE_SDC) $(filter-out $(MODE_SDC),$(SYNTH_SDC)) $(SYNTHESIS_SCRIPT) flow/sram_views.tcl tools/tools.mk,$(SYNTH_VERSION) $(RTL_INCS)$(if $(BRX_CLOCK_GATE_CELL), $(BRX_CLOCK_GATE_CELL) $(BRX_CLOCK_GATE_BITS) $(BRX_CLOCK_GATE_EXCEPT)))
FLOORPLAN_KEY := $(call content_key,flow/flow.mk $(FLOW_CONFIG_FILES) flow/flow_constraints.tcl flow/floorplan_size.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl flow/check_grid.tcl,$(PNR_VERSION) $(SYNTH_KEY))
PLACE_KEY     := $(call content_key,flow/first_place.tcl flow/scan_stitch.tcl flow/io_pins.tcl flow/check_placed.tcl flow/write_def.tcl,$(FLOORPLAN_KEY))
RESIZE_KEY    := $(call content_key,flow/clock_root.tcl flow/tie_padding.tcl,$(PLACE_KEY))
CTS_KEY       := $(call content_key,flow/clock_trunk.tcl flow/post_cts.tcl flow/flow_constraints.tcl flow/clock_figures.tcl flow/clock_report.tcl,$(RESIZE_KEY))
ROUTE_KEY     := $(call content_key,flow/route_setup.tcl flow/antenna_repair.tcl,$(CTS_KEY))
ifeq ($(GRADE),r24)
ECO_RESULTS   := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco
include eco/eco3.mk
else
ECO_KEY       := $(call content_key,eco/eco_timing.tcl $(MODE_SDC),$(ROUTE_KEY))
endif
FINAL_KEY     := $(call content_key,flow/stream_tech.tcl,$(ECO_KEY))
HANDOFF_KEY   := $(call content_key,flow/handoff_views.tcl flow/handoff_corner.tcl $(MODE_SDC) \
                   scripts/clock_report.tcl scripts/clock_summary.py,$(FINAL_KEY))

.PHONY: synth floorplan place early check_floorplan check_floorplan_test classes
.PHONY: resize cts clock-levels route eco final handoff pictures cell-causes spare-report

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synth: $(STAMP_DIR)/synth.$(SYNTH_KEY)

$(STAMP_DIR)/synth.$(SYNTH_KEY):
	test -f $(SOURCES) || (echo "$(SOURCES) not found: give SOURCES=DESIGN.json or a file list"; exit 1)
	rm -rf $(STAMP_DIR)/synth.* $(SYNTH_DIR)
	mkdir -p $(STAMP_DIR) $(SYNTH_DIR)
	tclsh flow/sram_views.tcl $(SRAM_VIEWS)
	( $(foreach inc,$(RTL_INCS),echo '-I $(inc)';) $(foreach file,$(RTL_FILES),echo '$(file)';) ) > $(SYNTH_DIR)/sources.f
	$(call synth_command,$(SYNTH_DIR)/sources.f,$(SYNTH_DIR),$(SRAM_VIEWS),$(SYNTH_SDC)) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	touch $@

# ---------------------------------------------------------------------------
# Floorplan: size, scan swap, macros, taps and power grid
# ---------------------------------------------------------------------------
floorplan: $(STAMP_DIR)/floorplan.$(FLOORPLAN_KEY)

$(STAMP_DIR)/floorplan.$(FLOORPLAN_KEY): $(STAMP_DIR)/synth.$(SYNTH_KEY)
	rm -f $(STAMP_DIR)/floorplan.* $(STAMP_DIR)/place.*
	tclsh flow/floorplan_size.tcl $(SYNTH_DIR)/synth_area.rpt $(FLOW_BUILD)/floorplan.mk $(FROZEN_DIE_SIZE) $(FROZEN_LEAST_CHANGE)
	rm -rf $(WORK_HOME)
	$(ORFS_MAKE) do-yosys do-1_synth do-floorplan
	FLOW_DB=$(ORFS_RESULTS)/2_floorplan.odb FLOW_DEF=$(FLOW_BUILD)/floorplan.def \
	    $(call pnr_command,flow/write_def.tcl) > $(FLOW_BUILD)/write_floorplan_def.log
	touch $@

# ---------------------------------------------------------------------------
# Placement: first global placement, scan stitch, pins, global placement
# ---------------------------------------------------------------------------
place: $(STAMP_DIR)/place.$(PLACE_KEY)

$(STAMP_DIR)/place.$(PLACE_KEY): $(STAMP_DIR)/floorplan.$(FLOORPLAN_KEY)
	rm -f $(STAMP_DIR)/place.*
	$(ORFS_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	FLOW_DB=$(ORFS_RESULTS)/3_3_place_gp.odb FLOW_DEF=$(FLOW_BUILD)/placed.def FLOW_NETLIST=$(FLOW_BUILD)/placed.v \
	    $(call pnr_command,flow/write_def.tcl) > $(FLOW_BUILD)/write_placed_def.log
	touch $@

# ---------------------------------------------------------------------------
# Checks on the placed design
# ---------------------------------------------------------------------------
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/placed.def

check_floorplan: place
	CHECK_DEF=$(FLOW_BUILD)/placed.def CHECK_BUILD=$(FLOW_BUILD) $(call pnr_command,scripts/check_floorplan.tcl)

check_floorplan_test: place
	CHECK_BUILD=$(FLOW_BUILD) $(call pnr_command,tests/cases/check_floorplan_flipped_macro.tcl)
	$(if $(CHECK_STRAP_ENDS),CHECK_BUILD=$(FLOW_BUILD) $(call pnr_command,tests/cases/check_floorplan_moved_strap.tcl))

# Failing setup paths of the repaired placement at the slow corner, with
# every path of less than CLASS_SLACK ns listed, grouped by unit
CLASS_SLACK ?= 1.0

classes: resize
	mkdir -p $(FLOW_BUILD)/reports
	CLASS_DB=$(ORFS_RESULTS)/3_place.odb CLASS_SDC=$(FUNC_SDC) CLASS_SLACK=$(CLASS_SLACK) \
	    CLASS_OUT=$(FLOW_BUILD)/reports/classes_place.tsv \
	    $(call pnr_command,flow/timing_classes.tcl) > $(FLOW_BUILD)/reports/classes_place.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/reports/classes_place.log; exit 1; }
	python3 flow/timing_classes.py $(FLOW_BUILD)/reports/classes_place.tsv | tee $(FLOW_BUILD)/reports/classes_place.txt

# ---------------------------------------------------------------------------
# Placement repair: gates and read capture placed, repair, legalization
# ---------------------------------------------------------------------------
resize: $(STAMP_DIR)/resize.$(RESIZE_KEY)

$(STAMP_DIR)/resize.$(RESIZE_KEY): $(STAMP_DIR)/place.$(PLACE_KEY)
	rm -f $(STAMP_DIR)/resize.*
	$(ORFS_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# ---------------------------------------------------------------------------
# Clock trees and timing repair on them
# ---------------------------------------------------------------------------
cts: $(STAMP_DIR)/cts.$(CTS_KEY)

$(STAMP_DIR)/cts.$(CTS_KEY): $(STAMP_DIR)/resize.$(RESIZE_KEY)
	rm -f $(STAMP_DIR)/cts.*
	mkdir -p $(FLOW_BUILD)/reports
	$(ORFS_MAKE) do-4_1_cts do-4_cts
	FLOW_DB=$(ORFS_RESULTS)/4_cts.odb FLOW_SDC=$(ORFS_RESULTS)/4_cts.sdc CLOCK_REPORT=$(FLOW_BUILD)/reports/clock_cts.rpt \
	    $(call pnr_command,flow/clock_figures.tcl) > $(FLOW_BUILD)/clock_cts.log
	touch $@

# Clock arrival by tree level (pin to regional gate, to leaf gate, to
# register) at each corner, read from the tree step's database
CLOCK_LEVEL_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

clock-levels: cts
	mkdir -p $(FLOW_BUILD)/reports
	$(foreach corner,$(CLOCK_LEVEL_CORNERS),FLOW_DB=$(ORFS_RESULTS)/4_cts.odb FLOW_SDC=$(ORFS_RESULTS)/4_cts.sdc \
	    CLOCK_CORNER=$(corner) CLOCK_OUT=$(FLOW_BUILD)/reports/clock_levels_cts_$(corner).tsv \
	    $(call pnr_command,flow/lp/clock_levels.tcl) > $(FLOW_BUILD)/reports/clock_levels_cts_$(corner).log 2>&1 || \
	    { tail -20 $(FLOW_BUILD)/reports/clock_levels_cts_$(corner).log; exit 1; };)
	cat $(FLOW_BUILD)/reports/clock_levels_cts_*.tsv

# ---------------------------------------------------------------------------
# Global route, antenna repair, detailed route and filler cells
# ---------------------------------------------------------------------------
route: $(STAMP_DIR)/route.$(ROUTE_KEY)

$(STAMP_DIR)/route.$(ROUTE_KEY): $(STAMP_DIR)/cts.$(CTS_KEY)
	rm -f $(STAMP_DIR)/route.*
	$(ORFS_MAKE) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# ---------------------------------------------------------------------------
# ECO on the routed database
# ---------------------------------------------------------------------------
# The ECO writes its database into a flow variant of its own, from which the
# finishing steps below start.
ECO_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco

eco: $(STAMP_DIR)/eco.$(ECO_KEY)

ifneq ($(GRADE),r24)
$(STAMP_DIR)/eco.$(ECO_KEY): $(STAMP_DIR)/route.$(ROUTE_KEY)
	rm -f $(STAMP_DIR)/eco.* $(FLOW_BUILD)/reports/eco.rpt
	mkdir -p $(ECO_RESULTS) $(FLOW_BUILD)/reports
	ECO_MODE=func ECO_INPUT=$(ORFS_RESULTS)/5_route.odb ECO_OUTPUT=$(ECO_RESULTS)/5_route_func.odb \
	    ECO_REPORT=$(FLOW_BUILD)/reports/eco.rpt \
	    $(call pnr_command,eco/eco_timing.tcl) > $(FLOW_BUILD)/eco_func.log 2>&1 || (tail -20 $(FLOW_BUILD)/eco_func.log; exit 1)
	ECO_MODE=shift ECO_INPUT=$(ECO_RESULTS)/5_route_func.odb ECO_OUTPUT=$(ECO_RESULTS)/5_route.odb \
	    ECO_REPORT=$(FLOW_BUILD)/reports/eco.rpt \
	    $(call pnr_command,eco/eco_timing.tcl) > $(FLOW_BUILD)/eco_shift.log 2>&1 || (tail -20 $(FLOW_BUILD)/eco_shift.log; exit 1)
	cp $(ORFS_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	touch $@
endif

# ---------------------------------------------------------------------------
# Metal fill, final database, GDS and the sign-off DEF
# ---------------------------------------------------------------------------
STREAM_TECH := $(FLOW_BUILD)/views/sky130hd.lyt

final: $(STAMP_DIR)/final.$(FINAL_KEY)

$(STAMP_DIR)/final.$(FINAL_KEY): $(STAMP_DIR)/eco.$(ECO_KEY)
	rm -f $(STAMP_DIR)/final.*
	mkdir -p $(FLOW_BUILD)/reports
	tclsh flow/stream_tech.tcl $(STREAM_TECH)
	$(ORFS_MAKE) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS_MAKE) FLOW_VARIANT=eco KLAYOUT_TECH_FILE=$(abspath $(STREAM_TECH)) do-gds
	cp $(ECO_RESULTS)/6_final.def $(FLOW_BUILD)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(FLOW_BUILD)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(FLOW_BUILD)/final.v
	FLOW_DB=$(ECO_RESULTS)/6_final.odb FLOW_SDC=$(ECO_RESULTS)/6_final.sdc CLOCK_REPORT=$(FLOW_BUILD)/reports/clock_final.rpt \
	    $(call pnr_command,flow/clock_figures.tcl) > $(FLOW_BUILD)/clock_final.log
	touch $@

# ---------------------------------------------------------------------------
# Cells by cause and spare clusters of the final layout
# ---------------------------------------------------------------------------
# CAUSES_DEF and CAUSES_SYNTH name another layout and its netlist, such as
# those of release 1.1.
CAUSES_DEF   ?= $(FLOW_BUILD)/final.def
CAUSES_SYNTH ?= $(SYNTH_DIR)/synth.v
CAUSES_OUT   ?= $(FLOW_BUILD)/reports

cell-causes: $(if $(filter $(FLOW_BUILD)/final.def,$(CAUSES_DEF)),$(STAMP_DIR)/final.$(FINAL_KEY))
	mkdir -p $(CAUSES_OUT)
	python3 scripts/cell_causes.py $(CAUSES_DEF) $(wildcard $(CAUSES_SYNTH)) --title "Cells of $(CAUSES_DEF)" \
	    > $(CAUSES_OUT)/cell_causes.rpt
	cat $(CAUSES_OUT)/cell_causes.rpt

spare-report: $(if $(filter $(FLOW_BUILD)/final.def,$(CAUSES_DEF)),$(STAMP_DIR)/final.$(FINAL_KEY))
	mkdir -p $(CAUSES_OUT)
	python3 scripts/spare_report.py $(CAUSES_DEF) $(SRAM_VIEWS)/$(SRAM_MASTER).lef --title "Spare cells of $(CAUSES_DEF)" \
	    > $(CAUSES_OUT)/spare_cells.rpt
	cat $(CAUSES_OUT)/spare_cells.rpt

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# Each corner's timing view and extraction is written in a session of its
# own, so that no other corner's data leaks into it. The clock report reads
# those extractions. A missed clock target is stated in the report and left
# to the clock-report check, but a report that cannot be made stops here.
HANDOFF_DIR     := $(FLOW_BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

handoff: $(STAMP_DIR)/handoff.$(HANDOFF_KEY)

$(STAMP_DIR)/handoff.$(HANDOFF_KEY): $(STAMP_DIR)/final.$(FINAL_KEY)
	rm -f $(STAMP_DIR)/handoff.*
	rm -rf $(HANDOFF_DIR) $(FLOW_BUILD)/handoff_work
	mkdir -p $(HANDOFF_DIR) $(FLOW_BUILD)/handoff_work
	cp $(FLOW_BUILD)/final.gds $(HANDOFF_DIR)/brx.gds
	cp $(FLOW_BUILD)/final.v $(HANDOFF_DIR)/brx.v
	$(foreach mode,func shift,FLOW_DB=$(ECO_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$(mode) \
	    HANDOFF_WORK=$(FLOW_BUILD)/handoff_work \
	    $(call pnr_command,flow/handoff_views.tcl) > $(FLOW_BUILD)/handoff_work/$(mode).log 2>&1 || \
	    { tail -20 $(FLOW_BUILD)/handoff_work/$(mode).log; exit 1; };)
	$(foreach corner,$(HANDOFF_CORNERS),FLOW_DB=$(ECO_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(corner) \
	    HANDOFF_WORK=$(FLOW_BUILD)/handoff_work \
	    $(call pnr_command,flow/handoff_corner.tcl) > $(FLOW_BUILD)/handoff_work/$(corner).log 2>&1 || \
	    { tail -20 $(FLOW_BUILD)/handoff_work/$(corner).log; exit 1; };)
	$(foreach corner,$(HANDOFF_CORNERS),CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(HANDOFF_DIR)/brx_$(corner).spef \
	    CLOCK_CORNER=$(corner) CLOCK_OUT=$(FLOW_BUILD)/handoff_work/clock_$(corner).tsv \
	    $(call pnr_command,scripts/clock_report.tcl) > $(FLOW_BUILD)/handoff_work/clock_$(corner).log 2>&1 || \
	    { tail -20 $(FLOW_BUILD)/handoff_work/clock_$(corner).log; exit 1; };)
	python3 scripts/clock_summary.py --table $(HANDOFF_DIR)/brx_clock_report.tsv \
	    $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_BUILD)/handoff_work/clock_$(corner).tsv) \
	    > $(HANDOFF_DIR)/brx_clock_report.txt; status=$$?; tail -1 $(HANDOFF_DIR)/brx_clock_report.txt; [ $$status -le 1 ]
	touch $@

# ---------------------------------------------------------------------------
# Pictures of the placed and the routed layout
# ---------------------------------------------------------------------------
# The layout tool draws no pictures, so OpenROAD's own viewer renders them
# from the DEF copies, off screen.
picture_command = QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(NUM_CORES) $(1)

pictures: $(STAMP_DIR)/final.$(FINAL_KEY)
	mkdir -p $(FLOW_BUILD)/pictures
	LAYOUT_DEF=$(abspath $(FLOW_BUILD)/placed.def) LAYOUT_IMAGE=$(abspath $(FLOW_BUILD)/pictures/placed_full.png) \
	    $(call picture_command,flow/layout_picture.tcl) > $(FLOW_BUILD)/pictures/placed.log 2>&1
	convert $(FLOW_BUILD)/pictures/placed_full.png -resize 1200x $(FLOW_BUILD)/pictures/brx_placed.png
	LAYOUT_DEF=$(abspath $(FLOW_BUILD)/final.def) LAYOUT_IMAGE=$(abspath $(FLOW_BUILD)/pictures/routed_full.png) \
	    $(call picture_command,flow/layout_picture.tcl) > $(FLOW_BUILD)/pictures/routed.log 2>&1
	convert $(FLOW_BUILD)/pictures/routed_full.png -resize 1200x $(FLOW_BUILD)/pictures/brx_routed.png
