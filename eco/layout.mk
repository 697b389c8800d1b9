# ===========================================================================
# layout.mk : functional ECO on a released layout
# ===========================================================================

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------
# The released database, its constraints and DEF, and the netlist that it
# was built from. The flow writes the constraints of a finished round as
# 6_1_fill.sdc, which stands in where no 6_final.sdc lies beside the database.
ECO_START_ODB    ?= $(TOUCHUP_RESULTS)/6_final.odb
ECO_START_SDC    ?= $(firstword $(wildcard $(dir $(ECO_START_ODB))6_final.sdc) $(dir $(ECO_START_ODB))6_1_fill.sdc)
ECO_START_DEF    ?= $(FINAL_DEF)
ECO_BASE_NETLIST ?= $(SYNTH_NETLIST)

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
ECO_BUILD     := build/eco
ECO_NETLIST   := $(ECO_BUILD)/flow/synth/cmc.v
ECO_PATCH     := $(ECO_BUILD)/patch.txt
ECO_VARIANT   := func_eco
ECO_ROUND     := $(LAYOUT_WORK)/results/asap7/cmc/$(ECO_VARIANT)
ECO_FINAL_DIR := $(ECO_BUILD)/final
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/cmc.def
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/cmc.gds

include tools/eco_tools.mk

.PHONY: eco-synth eco-patch eco-layout eco-signoff eco-frozen eco-checks eco-clock-report eco-check-floorplan

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------
# The release's own synthesis rule, on the patched copy and in a build folder
# of its own, where that rule alone makes the netlist.
ifneq ($(SYNTH_NETLIST),$(ECO_NETLIST))
$(ECO_NETLIST): $(ECO_SOURCE_DIR)/applied FORCE
	@$(MAKE) --no-print-directory DESIGN_JSON=eco/design.json BUILD_DIR=$(ECO_BUILD)/flow THREADS=$(THREADS) synth
endif

eco-synth: $(ECO_NETLIST)
eco-patch: $(ECO_PATCH)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
ECO_THREADS ?= 8

# Setup slack in ps that the round aims for on its routed, extracted layout,
# by threshold swaps and then by sizing the patch's own cells. The flow's
# final report read 13 ps below sign-off on release 1.1 (-2.1 ps against
# +10.9) and 19 ps below on run 25's base (-18.5 against +0.4).
export ECO_ROUTED_SETUP_MARGIN = 2

# A kept net of a smallest driver with at least this many new loads gives
# them a buffer of their own.
export ECO_SHARED_LOADS = 8
export ECO_LOAD_BUFFER  = BUFx6f_ASAP7_75t_R

# Touched nets without wire on the clock trunk's layers (M6 and M7) are
# routed below them.
export ECO_LOW_LAYERS   = M2-M5
ECO_LAYOUT_INPUTS = $(ECO_START_ODB) $(ECO_START_SDC) $(ECO_PATCH) flow/eco_patch.tcl flow/eco.mk flow/repair_settings.tcl \
                    flow/final_settings.tcl flow/config.mk tools/eco_layers.tcl

$(ECO_BUILD)/layout.sum: $(ECO_PATCH) $(ECO_START_DEF) FORCE
	@mkdir -p $(ECO_BUILD)
	@{ sha256sum $(ECO_LAYOUT_INPUTS); echo "ECO_THREADS=$(ECO_THREADS) ECO_ROUTED_SETUP_MARGIN=$(ECO_ROUTED_SETUP_MARGIN)\
	  ECO_SHARED_LOADS=$(ECO_SHARED_LOADS) ECO_LOAD_BUFFER=$(ECO_LOAD_BUFFER) ECO_LOW_LAYERS=$(ECO_LOW_LAYERS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The patch round runs as a flow variant of its own, and the flow's final
# report and GDS merge follow it, as in the release's eco rounds. Its thread
# count is fixed, since the router's result follows it.
$(ECO_FINAL_GDS): private THREADS = $(ECO_THREADS)
$(ECO_FINAL_GDS): $(ECO_BUILD)/layout.sum
	@mkdir -p $(ECO_ROUND) $(ECO_FINAL_DIR)
	rm -f $(ECO_ROUND)/6_1_fill.odb $(ECO_ROUND)/6_final.*
	cp $(ECO_START_ODB) $(ECO_ROUND)/6_0_eco_source.odb
	cp $(ECO_START_SDC) $(ECO_ROUND)/6_0_eco_source.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) ECO_PATCH=$(PROJECT_DIR)/$(ECO_PATCH) \
	  run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=7_eco_patch > $(ECO_BUILD)/eco_patch.log 2>&1
	@test -s $(ECO_ROUND)/6_1_fill.odb || { tail -20 $(ECO_BUILD)/eco_patch.log; echo "the patch round wrote no database"; exit 1; }
	@grep 'FLW-09[67]\|DRT-0199\|Number of violations' $(ECO_BUILD)/eco_patch.log | tail -30
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-6_report > $(ECO_BUILD)/final_report.log 2>&1
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-gds > $(ECO_BUILD)/gds.log 2>&1
	cp $(ECO_ROUND)/6_final.def $(ECO_FINAL_DEF)
	cp $(ECO_ROUND)/6_final.odb $(ECO_FINAL_DIR)/6_final.odb
	python3 scripts/gds_fixed_date.py $(ECO_ROUND)/6_final.gds $@

$(ECO_FINAL_DEF) $(ECO_FINAL_DIR)/6_final.odb: $(ECO_FINAL_GDS)

eco-layout: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
ECO_SIGNOFF = signoff run signoff/cmc_eco.toml -D start_def=$(ECO_START_DEF)

# Every check of the ECO layout with its hand-off views, then the own checks
eco-signoff: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_NETLIST) eco-views
	@status=0; \
	$(ECO_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/cmc_eco || status=1; \
	$(MAKE) --no-print-directory -j1 -k eco-checks eco-views-check || status=1; \
	exit $$status

# The frozen figures, equivalence and placement alone, in minutes.
eco-frozen: $(ECO_FINAL_DEF) $(ECO_NETLIST)
	$(ECO_SIGNOFF) -j $(SIGNOFF_CORES) --only frozen,equiv,placement --out build/signoff/eco-frozen

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# The views of the ECO layout are the next release's, committed in views/.
ECO_VIEWS_ARGS = VIEWS_SOURCE_DIR=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_BUILD)/views VIEWS_COMMITTED=views

.PHONY: eco-views eco-views-check
eco-views: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)
	@$(MAKE) --no-print-directory $(ECO_VIEWS_ARGS) views

eco-views-check: eco-views
	@$(MAKE) --no-print-directory -k $(ECO_VIEWS_ARGS) views-check

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------
# The checks of scripts/checks.mk read the layout named by CHECK_DEF, and the
# four-state run reads the RTL of DESIGN_JSON, here the patched copy. With
# that copy named, the release's own synthesis and layout look stale to make,
# so the sub-make takes the ECO layout and the release netlist as they are:
# run 19's own checks rebuilt release 1.1's flow from the patched RTL instead. The
# clock report and the floorplan check name their layout themselves.
ECO_CHECKS = bus-plan slvt-share utilization latency scan-shift four-state

eco-clock-report: $(ECO_FINAL_DEF)
	$(call clock_report_all,$(ECO_FINAL_DEF),extract,eco)

eco-check-floorplan: $(ECO_FINAL_DEF)
	$(call CHECK_FLOORPLAN,$(ECO_FINAL_DEF))

eco-checks: $(ECO_FINAL_DEF) eco-source
	@status=0; \
	$(MAKE) --no-print-directory -k -o $(ECO_FINAL_DEF) -o $(SYNTH_NETLIST) CHECK_DEF=$(ECO_FINAL_DEF) \
	  CHECK_DIR=$(ECO_BUILD)/checks DESIGN_JSON=eco/design.json $(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -k eco-clock-report eco-check-floorplan || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Fault cases of the patch round's register guard
# ---------------------------------------------------------------------------
# The patch round must stop on a start where a register that the patch reads
# or drives is stored inverted (FLW-0987) or with another next state
# (FLW-0988). flow/eco_fault_start.tcl makes each damaged start from the
# released database, and the round runs on it in a flow variant of its own.
ECO_FAULT_DIR := $(ECO_BUILD)/fault

.PHONY: eco-guard-fault
eco-guard-fault: private THREADS = $(ECO_THREADS)
eco-guard-fault: $(ECO_PATCH) $(ECO_START_ODB) $(ECO_START_SDC)
	@mkdir -p $(ECO_FAULT_DIR); status=0; \
	for kind in invert other; do \
	  if [ $$kind = invert ]; then code=0987; else code=0988; fi; \
	  round=$(LAYOUT_WORK)/results/asap7/cmc/eco_fault_$$kind; \
	  rm -rf $$round; mkdir -p $$round; \
	  if ! FAULT_START=$(ECO_START_ODB) ECO_PATCH=$(abspath $(ECO_PATCH)) FAULT_KIND=$$kind FAULT_ODB=$$round/6_0_eco_source.odb \
	      $(PNR_RUN) flow/eco_fault_start.tcl > $(ECO_FAULT_DIR)/$$kind-start.log 2>&1; then \
	    tail -5 $(ECO_FAULT_DIR)/$$kind-start.log; echo "FAIL eco-guard-fault $$kind: no damaged start"; status=1; continue; \
	  fi; \
	  grep 'FLW-100[35]' $(ECO_FAULT_DIR)/$$kind-start.log; \
	  cp $(ECO_START_SDC) $$round/6_0_eco_source.sdc; \
	  if $(FLOW_MAKE) FLOW_VARIANT=eco_fault_$$kind ECO_PATCH=$(abspath $(ECO_PATCH)) \
	      run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=7_eco_patch > $(ECO_FAULT_DIR)/$$kind.log 2>&1; then \
	    echo "FAIL eco-guard-fault $$kind: the patch round ran to its end on the damaged start"; status=1; \
	  elif grep -q "FLW-$$code" $(ECO_FAULT_DIR)/$$kind.log; then \
	    grep "FLW-$$code" $(ECO_FAULT_DIR)/$$kind.log | head -1; \
	    echo "PASS eco-guard-fault $$kind: the patch round stopped with FLW-$$code"; \
	  else \
	    tail -5 $(ECO_FAULT_DIR)/$$kind.log; echo "FAIL eco-guard-fault $$kind: the round stopped without FLW-$$code"; status=1; \
	  fi; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
# The routed ECO layout, and the macros with the cells that the patch round
# added (those of the final DEF that the start DEF lacks) highlighted.
ECO_ROUTED_PNG := $(ECO_BUILD)/cmc_eco_routed.png
ECO_ADDED_PNG  := $(ECO_BUILD)/cmc_eco_added.png

.PHONY: eco-picture
eco-picture: $(ECO_ROUTED_PNG) $(ECO_ADDED_PNG)

$(ECO_ROUTED_PNG): $(ECO_FINAL_DEF) flow/draw_layout.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_FINAL_DEF) LAYOUT_PNG=$@ LAYOUT_LEF_FILES="$(LAYOUT_LEF_FILES)" LAYOUT_VIEW=routed \
	openroad -exit -no_init flow/draw_layout.tcl > $(ECO_BUILD)/draw_routed.log 2>&1
	@test -s $@ || { echo "no picture written, see $(ECO_BUILD)/draw_routed.log"; exit 1; }

$(ECO_ADDED_PNG): $(ECO_FINAL_DEF) $(ECO_START_DEF) flow/draw_layout.tcl scripts/def_added_cells.py
	python3 scripts/def_added_cells.py $(ECO_START_DEF) $(ECO_FINAL_DEF) > $(ECO_BUILD)/added_cells.txt
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_FINAL_DEF) LAYOUT_PNG=$@ LAYOUT_LEF_FILES="$(LAYOUT_LEF_FILES)" \
	LAYOUT_HIGHLIGHT=$(ECO_BUILD)/added_cells.txt openroad -exit -no_init flow/draw_layout.tcl > $(ECO_BUILD)/draw_added.log 2>&1
	@grep 'cells highlighted' $(ECO_BUILD)/draw_added.log
	@test -s $@ || { echo "no picture written, see $(ECO_BUILD)/draw_added.log"; exit 1; }
