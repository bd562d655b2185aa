# ---------------------------------------------------------------------------
# flow.mk  Synthesis and layout targets through global placement
# ---------------------------------------------------------------------------

FLOW_CONFIG := $(abspath flow/config.mk)
include $(FLOW_CONFIG)

FLOW_BUILD   := build/brx
STAMP_DIR    := $(FLOW_BUILD)/stamps
SYNTH_DIR    := $(FLOW_BUILD)/synth
ORFS_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS_MAKE     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG)

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# Sources come from design.json, or from a file list given as SOURCES.
SOURCES ?= design.json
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

MODE_SDC := constraints/brx_func.sdc constraints/brx_shift.sdc constraints/brx_common.sdc

# A stage runs again when the content of its inputs changes. Each key hashes
# the stage's own files and settings together with the key of the stage before.
content_key = $(shell (echo '$(2)'; cat $(1)) | sha256sum | cut -c1-16)

SYNTH_KEY     := $(call content_key,$(SOURCES) $(RTL_FILES) $(MODE_SDC) $(SYNTHESIS_SCRIPT) flow/sram_views.tcl tools/tools.mk,$(SYNTH_VERSION) $(RTL_INCS))
FLOORPLAN_KEY := $(call content_key,flow/flow.mk flow/config.mk flow/flow_constraints.tcl flow/floorplan_size.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl flow/check_grid.tcl,$(PNR_VERSION) $(SYNTH_KEY))
PLACE_KEY     := $(call content_key,flow/first_place.tcl flow/scan_stitch.tcl flow/io_pins.tcl flow/check_placed.tcl flow/write_def.tcl,$(FLOORPLAN_KEY))

.PHONY: synth floorplan place early check_floorplan check_floorplan_test

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synth: $(STAMP_DIR)/synth.$(SYNTH_KEY)

$(STAMP_DIR)/synth.$(SYNTH_KEY):
	test -f $(SOURCES) || (echo "$(SOURCES) not found: give SOURCES=design.json or a file list"; exit 1)
	rm -rf $(STAMP_DIR)/synth.* $(SYNTH_DIR)
	mkdir -p $(STAMP_DIR) $(SYNTH_DIR)
	tclsh flow/sram_views.tcl $(SRAM_VIEWS)
	( $(foreach inc,$(RTL_INCS),echo '-I $(inc)';) $(foreach file,$(RTL_FILES),echo '$(file)';) ) > $(SYNTH_DIR)/sources.f
	$(call synth_command,$(SYNTH_DIR)/sources.f,$(SYNTH_DIR),$(SRAM_VIEWS),constraints/brx_func.sdc) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	touch $@

# ---------------------------------------------------------------------------
# Floorplan: size, scan swap, macros, taps and power grid
# ---------------------------------------------------------------------------
floorplan: $(STAMP_DIR)/floorplan.$(FLOORPLAN_KEY)

$(STAMP_DIR)/floorplan.$(FLOORPLAN_KEY): $(STAMP_DIR)/synth.$(SYNTH_KEY)
	rm -f $(STAMP_DIR)/floorplan.* $(STAMP_DIR)/place.*
	tclsh flow/floorplan_size.tcl $(SYNTH_DIR)/synth_area.rpt $(FLOW_BUILD)/floorplan.mk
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
	signoff run signoff/brx.toml --early $(FLOW_BUILD)/placed.def

check_floorplan: place
	CHECK_DEF=$(FLOW_BUILD)/placed.def $(call pnr_command,scripts/check_floorplan.tcl)

check_floorplan_test: place
	$(call pnr_command,tests/cases/check_floorplan_flipped_macro.tcl)
