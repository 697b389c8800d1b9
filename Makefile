# ===========================================================================
# Makefile : cmc block build, synthesis through placement
# ===========================================================================

SHELL         := /bin/bash
.DEFAULT_GOAL := place

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------
PACK_TILES  ?= 2
THREADS     ?= 8
DESIGN_JSON ?= design.json

PROJECT_DIR     := $(CURDIR)
BUILD_DIR       := build/flow
SYNTH_DIR       := $(BUILD_DIR)/synth
STAMP_DIR       := $(BUILD_DIR)/stamps
SYNTH_NETLIST   := $(SYNTH_DIR)/cmc.v
FUNC_SDC        := constraints/cmc_func.sdc
SHIFT_SDC       := constraints/cmc_shift.sdc
SIGNOFF_SDC_DIR := /opt/signoff

DESIGN_TOP   := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])' 2>/dev/null)
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
DESIGN_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc", [])))' 2>/dev/null)

FLOW_HOME       ?= /opt/orfs/flow
PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7
LIB_DIR         := $(PLATFORM_DIR)/lib/NLDM
MACROS          := fakeram7_128x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x256
MACRO_LIB_FILES := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEF_FILES := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

LAYOUT_WORK    := $(PROJECT_DIR)/$(BUILD_DIR)/layout
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/cmc/base
FLOORPLAN_DEF  := $(BUILD_DIR)/cmc_floorplan.def
PLACED_DEF     := $(BUILD_DIR)/cmc_placed.def
PLACED_PNG     := $(BUILD_DIR)/cmc_placed.png
STAGE_TIMES    := $(BUILD_DIR)/stage_times.txt

export PROJECT_DIR SYNTH_NETLIST FUNC_SDC MACRO_LIB_FILES MACRO_LEF_FILES PACK_TILES

include tools/tools.mk

# The platform sets its own list of barred cells, so the flow's list goes on
# the command line, where it wins.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(LAYOUT_WORK) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS='$$(FLOW_DONT_USE_CELLS)'

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stamp is rewritten only when the checksums of its inputs change, so a
# stage reruns on a change of content and never on a newer date alone.
define write_stamp
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define time_stage
	@echo "$(1) $$(( $$(date +%s) - $$(cat $(STAMP_DIR)/$(1).start) )) s" >> $(STAGE_TIMES)
endef

SYNTH_INPUTS     = $(DESIGN_JSON) $(DESIGN_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FUNC_SDC) flow/config.mk flow/pins.tcl flow/macro_place.tcl \
                   flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl flow/repair_settings.tcl
PLACE_INPUTS     = $(STAMP_DIR)/floorplan.sum flow/config.mk flow/scan_stitch.tcl flow/place_repair.tcl

.PHONY: FORCE
FORCE:

$(STAMP_DIR)/synth.sum: FORCE
	$(call write_stamp,$(SYNTH_INPUTS),PACK_TILES=$(PACK_TILES) TOP=$(DESIGN_TOP))

$(STAMP_DIR)/floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call write_stamp,$(FLOORPLAN_INPUTS),PACK_TILES=$(PACK_TILES) CORE_OUTLINE=$(CORE_OUTLINE))

$(STAMP_DIR)/place.sum: $(FLOORPLAN_DEF) FORCE
	$(call write_stamp,$(PLACE_INPUTS),)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
.PHONY: synth floorplan place
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DEF)
place: $(PLACED_DEF) $(PLACED_PNG)

$(FLOORPLAN_DEF): $(STAMP_DIR)/floorplan.sum
	@date +%s > $(STAMP_DIR)/floorplan.start
	@mkdir -p $(LAYOUT_RESULTS)
	cp $(SYNTH_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan
	STAGE_ODB=$(LAYOUT_RESULTS)/2_floorplan.odb STAGE_DEF=$@ $(PNR_RUN) flow/write_def.tcl
	$(call time_stage,floorplan)

$(PLACED_DEF): $(STAMP_DIR)/place.sum
	@date +%s > $(STAMP_DIR)/place.start
	$(FLOW_MAKE) do-place
	STAGE_ODB=$(LAYOUT_RESULTS)/3_place.odb STAGE_DEF=$@ $(PNR_RUN) flow/write_def.tcl
	$(call time_stage,place)

$(PLACED_PNG): $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ \
	LAYOUT_LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF_FILES)" \
	openroad -exit -no_init flow/draw_layout.tcl > $(BUILD_DIR)/draw_layout.log 2>&1
	@test -s $@ || { echo "no picture written, see $(BUILD_DIR)/draw_layout.log"; exit 1; }

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-fault early

CHECK_FLOORPLAN = LAYOUT_DEF=$(1) FLOW_CONFIG=flow/config.mk \
	LAYOUT_LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF_FILES)" \
	openroad -exit -no_init flow/check_floorplan.tcl

check-floorplan: $(PLACED_DEF)
	$(call CHECK_FLOORPLAN,$(PLACED_DEF))

# A placed DEF with one macro turned to R90 must fail the check.
check-floorplan-fault: $(PLACED_DEF)
	@mkdir -p $(BUILD_DIR)/fault
	sed -f tests/cases/check_floorplan_rotated_macro.sed $(PLACED_DEF) > $(BUILD_DIR)/fault/cmc_placed.def
	@if $(call CHECK_FLOORPLAN,$(BUILD_DIR)/fault/cmc_placed.def) > $(BUILD_DIR)/fault/check.log 2>&1; then \
	  echo "check_floorplan passed a rotated macro"; exit 1; \
	fi
	@grep '^FAIL' $(BUILD_DIR)/fault/check.log
	@grep -q '^FAIL orientation u_rq' $(BUILD_DIR)/fault/check.log
	@echo "check_floorplan caught the rotated macro"

early: $(PLACED_DEF)
	@test -f signoff/cmc.toml || { echo "signoff/cmc.toml is missing"; exit 1; }
	signoff run signoff/cmc.toml --early $(PLACED_DEF) --out build/signoff-early

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------
.PHONY: clean
clean:
	rm -rf $(BUILD_DIR)
