# ===========================================================================
# Makefile : cmc block build, synthesis to GDS and sign-off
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
LAYOUT_REPORTS := $(LAYOUT_WORK)/reports/asap7/cmc/base
LAYOUT_LOGS    := $(LAYOUT_WORK)/logs/asap7/cmc/base
FLOORPLAN_DEF  := $(BUILD_DIR)/cmc_floorplan.def
PLACED_DEF     := $(BUILD_DIR)/cmc_placed.def
PLACED_PNG     := $(BUILD_DIR)/cmc_placed.png
CTS_DEF        := $(BUILD_DIR)/cmc_cts.def
GROUTE_REPORT  := $(BUILD_DIR)/cmc_groute.rpt
CONGESTION_PNG := $(BUILD_DIR)/cmc_congestion.png
ROUTED_DEF     := $(BUILD_DIR)/cmc_routed.def
ROUTED_PNG     := $(BUILD_DIR)/cmc_routed.png
FINISHED_GDS   := $(LAYOUT_RESULTS)/6_final.gds
CLOCK_PLAN     := $(BUILD_DIR)/clock/plan.tcl
CLOCK_SPEF     := $(BUILD_DIR)/clock/base.spef
ECO_RESULTS    := $(LAYOUT_WORK)/results/asap7/cmc/eco
ECO_GDS        := $(ECO_RESULTS)/6_final.gds
BALANCE_PLAN   := $(BUILD_DIR)/clock/eco_plan.tcl
BALANCE_SPEF   := $(BUILD_DIR)/clock/eco.spef
BALANCE_RESULTS := $(LAYOUT_WORK)/results/asap7/cmc/balance
BALANCE_GDS    := $(BALANCE_RESULTS)/6_final.gds
TOUCHUP_PLAN   := $(BUILD_DIR)/clock/balance_plan.tcl
TOUCHUP_SPEF   := $(BUILD_DIR)/clock/balance.spef
PORT_TRIM_PLAN := $(BUILD_DIR)/clock/port_trim.tcl
TRIM_RESULTS   := $(LAYOUT_WORK)/results/asap7/cmc/trim
TRIM_GDS       := $(TRIM_RESULTS)/6_final.gds
TRIM_PLAN      := $(BUILD_DIR)/clock/trim_plan.tcl
TRIM_SPEF      := $(BUILD_DIR)/clock/trim.spef
HOLD_LIST      := $(BUILD_DIR)/clock/hold_list.tcl
TOUCHUP_RESULTS := $(LAYOUT_WORK)/results/asap7/cmc/touchup
TOUCHUP_GDS    := $(TOUCHUP_RESULTS)/6_final.gds
FINAL_DIR      := $(BUILD_DIR)/final
FINAL_DEF      := $(FINAL_DIR)/cmc.def
FINAL_GDS      := $(FINAL_DIR)/cmc.gds
STAGE_TIMES    := $(BUILD_DIR)/stage_times.txt
CLOCK_DIR      := $(BUILD_DIR)/clock

LAYOUT_LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF_FILES)

# Liberty files of one corner (SS, TT or FF), the macros' typical views last.
corner_libs = $(foreach vt,LVT RVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(MACRO_LIB_FILES)

export PROJECT_DIR SYNTH_NETLIST FUNC_SDC MACRO_LIB_FILES MACRO_LEF_FILES PACK_TILES

include tools/tools.mk
include scripts/checks.mk
include scripts/sizing.mk
include flow/eco.mk
include scripts/views.mk
include eco/source.mk
include eco/layout.mk

# The platform sets its own list of barred cells, so the flow's list goes on
# the command line, where it wins. The flow's steps name no prerequisites of
# one another, so they always run one after the other (-j1), also under a
# parallel make.
FLOW_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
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

BUS_LAYER_INPUTS = doc/bus_plan.rst scripts/bus_plan_nets.tcl flow/bus_layers.tcl tools/bus_layers.tcl \
                   flow/bus_repeaters.tcl
SYNTH_INPUTS     = $(DESIGN_JSON) $(DESIGN_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FUNC_SDC) flow/config.mk flow/pins.tcl flow/macro_place.tcl \
                   flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl flow/repair_settings.tcl
PLACE_INPUTS     = $(STAMP_DIR)/floorplan.sum flow/config.mk flow/scan_stitch.tcl flow/station_fence.tcl \
                   flow/place_repair.tcl
CTS_INPUTS       = $(STAMP_DIR)/place.sum flow/clock.mk flow/clock_trunk.tcl flow/clock_balance.tcl flow/cts_repair.tcl \
                   flow/repair_settings.tcl tools/trunk_layers.tcl $(FUNC_SDC)
GROUTE_INPUTS    = $(STAMP_DIR)/cts.sum flow/route.mk flow/global_route_settings.tcl flow/repair_settings.tcl \
                   tools/trunk_layers.tcl $(BUS_LAYER_INPUTS) flow/global_route_repeaters.tcl
ROUTE_INPUTS     = $(STAMP_DIR)/groute.sum flow/route.mk tools/route_gate.sh
FINISH_INPUTS    = $(STAMP_DIR)/route.sum flow/route.mk flow/final_settings.tcl
ECO_INPUTS       = $(STAMP_DIR)/finish.sum $(CLOCK_PLAN) flow/eco.mk flow/eco.tcl flow/clock_branches.tcl flow/repair_settings.tcl \
                   $(BUS_LAYER_INPUTS)
BALANCE_INPUTS   = $(STAMP_DIR)/eco.sum $(BALANCE_PLAN)
TRIM_INPUTS      = $(STAMP_DIR)/balance.sum $(TOUCHUP_PLAN) $(PORT_TRIM_PLAN)
TOUCHUP_INPUTS   = $(STAMP_DIR)/trim.sum $(TRIM_PLAN) $(HOLD_LIST)

.PHONY: FORCE
FORCE:

$(STAMP_DIR)/synth.sum: FORCE
	$(call write_stamp,$(SYNTH_INPUTS),PACK_TILES=$(PACK_TILES) TOP=$(DESIGN_TOP))

$(STAMP_DIR)/floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call write_stamp,$(FLOORPLAN_INPUTS),PACK_TILES=$(PACK_TILES) CORE_OUTLINE=$(CORE_OUTLINE))

$(STAMP_DIR)/place.sum: $(FLOORPLAN_DEF) FORCE
	$(call write_stamp,$(PLACE_INPUTS),)

$(STAMP_DIR)/cts.sum: $(PLACED_DEF) FORCE
	$(call write_stamp,$(CTS_INPUTS),CLOCK_VT=$(CLOCK_VT) CLOCK_GATE_CLUSTER=$(CLOCK_GATE_CLUSTER))

$(STAMP_DIR)/groute.sum: $(CTS_DEF) FORCE
	$(call write_stamp,$(GROUTE_INPUTS),)

$(STAMP_DIR)/route.sum: $(GROUTE_REPORT) FORCE
	$(call write_stamp,$(ROUTE_INPUTS),ROUTE_WNS_FLOOR=$(ROUTE_WNS_FLOOR))

$(STAMP_DIR)/finish.sum: $(ROUTED_DEF) FORCE
	$(call write_stamp,$(FINISH_INPUTS),)

$(STAMP_DIR)/eco.sum: $(CLOCK_PLAN) FORCE
	$(call write_stamp,$(ECO_INPUTS),)

$(STAMP_DIR)/balance.sum: $(BALANCE_PLAN) FORCE
	$(call write_stamp,$(BALANCE_INPUTS),)

$(STAMP_DIR)/trim.sum: $(PORT_TRIM_PLAN) FORCE
	$(call write_stamp,$(TRIM_INPUTS),)

$(STAMP_DIR)/touchup.sum: $(HOLD_LIST) FORCE
	$(call write_stamp,$(TOUCHUP_INPUTS),)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
.PHONY: synth floorplan place cts groute route finish eco final
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DEF)
place: $(PLACED_DEF) $(PLACED_PNG)
cts: $(CTS_DEF)
groute: $(GROUTE_REPORT) $(CONGESTION_PNG)
route: $(ROUTED_DEF)
finish: $(FINISHED_GDS)
eco: $(ECO_GDS) $(BALANCE_GDS) $(TRIM_GDS) $(TOUCHUP_GDS)
final: $(FINAL_DEF) $(FINAL_GDS) $(ROUTED_PNG)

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

$(CTS_DEF): $(STAMP_DIR)/cts.sum
	@date +%s > $(STAMP_DIR)/cts.start
	$(FLOW_MAKE) do-cts
	STAGE_ODB=$(LAYOUT_RESULTS)/4_cts.odb STAGE_DEF=$@ $(PNR_RUN) flow/write_def.tcl
	$(call time_stage,cts)

$(GROUTE_REPORT): $(STAMP_DIR)/groute.sum
	@date +%s > $(STAMP_DIR)/groute.start
	$(FLOW_MAKE) do-5_1_grt
	cp $(LAYOUT_LOGS)/5_1_grt.log $@
	$(call time_stage,groute)

$(CONGESTION_PNG): $(GROUTE_REPORT)
	STAGE_ODB=$(LAYOUT_RESULTS)/5_1_grt.odb STAGE_DEF=$(BUILD_DIR)/cmc_groute.def $(PNR_RUN) flow/write_def.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD_DIR)/cmc_groute.def LAYOUT_PNG=$@ LAYOUT_LEF_FILES="$(LAYOUT_LEF_FILES)" \
	CONGESTION_REPORT=$(LAYOUT_REPORTS)/congestion.rpt \
	openroad -exit -no_init flow/draw_congestion.tcl > $(BUILD_DIR)/draw_congestion.log 2>&1
	@test -s $@ || { echo "no picture written, see $(BUILD_DIR)/draw_congestion.log"; exit 1; }

# Detailed routing starts only where global routing left real tracks on every
# edge and setup is missed by no more than the floor, in ps.
ROUTE_WNS_FLOOR ?= 20

$(ROUTED_DEF): $(STAMP_DIR)/route.sum
	@date +%s > $(STAMP_DIR)/route.start
	$(ROUTE_GATE) $(GROUTE_REPORT) $(LAYOUT_REPORTS)/5_global_route.rpt $(ROUTE_WNS_FLOOR)
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	STAGE_ODB=$(LAYOUT_RESULTS)/5_route.odb STAGE_DEF=$@ $(PNR_RUN) flow/write_def.tcl
	$(call time_stage,route)

# The final report on extracted parasitics, with the drop analysis, and the GDS.
$(FINISHED_GDS): $(STAMP_DIR)/finish.sum
	@date +%s > $(STAMP_DIR)/finish.start
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) do-gds
	$(call time_stage,finish)

# The clock plan is measured on the extracted base layout, the way sign-off
# extracts it, at the slow corner, and its parasitics go to the eco run. The
# delay step of 18 ps, one delay buffer at that corner, serves only where the
# layout holds none to measure. Arguments: layout DEF, plan, parasitics, log.
CLOCK_MEASURE = LAYOUT_DEF=$(1) LAYOUT_LEF_FILES="$(LAYOUT_LEF_FILES)" CLOCK_LIB_FILES="$(call corner_libs,SS)" \
	CLOCK_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	CLOCK_DELAY_STEP=18 CLOCK_PLAN=$(2) CLOCK_SPEF=$(3) \
	openroad -exit -no_init flow/clock_plan.tcl > $(4) 2>&1 || { tail -5 $(4); exit 1; }; \
	grep '^clock plan' $(4)

$(CLOCK_PLAN): $(FINISHED_GDS) flow/clock_plan.tcl flow/clock_branches.tcl
	@mkdir -p $(CLOCK_DIR)
	$(call CLOCK_MEASURE,$(LAYOUT_RESULTS)/6_final.def,$@.new,$(CLOCK_SPEF),$(CLOCK_DIR)/plan.log)
	mv $@.new $@

# One eco round in a flow variant of its own: name, results of the layout it
# starts from, clock plan (empty for none), parasitics, hold list (empty for
# none) and port trim plan (empty for none).
define eco_round
	@mkdir -p $(LAYOUT_WORK)/results/asap7/cmc/$(1)
	rm -f $(LAYOUT_WORK)/results/asap7/cmc/$(1)/6_1_fill.odb $(LAYOUT_WORK)/results/asap7/cmc/$(1)/6_final.*
	cp $(2)/6_final.odb $(LAYOUT_WORK)/results/asap7/cmc/$(1)/6_0_eco_source.odb
	cp $(2)/6_1_fill.sdc $(LAYOUT_WORK)/results/asap7/cmc/$(1)/6_0_eco_source.sdc
	$(FLOW_MAKE) FLOW_VARIANT=$(1) CLOCK_PLAN=$(3) ECO_SPEF=$(4) HOLD_LIST=$(5) PORT_TRIM=$(6) \
	  run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco
	@test -s $(LAYOUT_WORK)/results/asap7/cmc/$(1)/6_1_fill.odb || { echo "the $(1) round wrote no database"; exit 1; }
	$(FLOW_MAKE) FLOW_VARIANT=$(1) do-6_report
	$(FLOW_MAKE) FLOW_VARIANT=$(1) do-gds
endef

# The eco round applies the clock plan and repairs on the base layout's
# parasitics, and the balance round does the same with a plan measured on
# the eco round's layout. The trim round resizes the clock drivers of port
# registers that stand far from the mean arrival, on the parasitics of the
# balance round's layout. The touch-up round repairs what is left on the
# parasitics of the trim round's layout, and changes nothing where nothing
# is left.
$(ECO_GDS): $(STAMP_DIR)/eco.sum
	@date +%s > $(STAMP_DIR)/eco.start
	$(call eco_round,eco,$(LAYOUT_RESULTS),$(PROJECT_DIR)/$(CLOCK_PLAN),$(PROJECT_DIR)/$(CLOCK_SPEF),)
	$(call time_stage,eco)

# A delay buffer ahead of a branch that had none changes the slew at its
# first cell, so the first plan lands branches up to 35 ps off. The balance
# round applies a second plan, measured on the eco round's layout.
$(BALANCE_PLAN): $(ECO_GDS)
	$(call CLOCK_MEASURE,$(ECO_RESULTS)/6_final.def,$@.new,$(BALANCE_SPEF),$(CLOCK_DIR)/eco_plan.log)
	mv $@.new $@

$(BALANCE_GDS): $(STAMP_DIR)/balance.sum
	@date +%s > $(STAMP_DIR)/balance.start
	$(call eco_round,balance,$(ECO_RESULTS),$(PROJECT_DIR)/$(BALANCE_PLAN),$(PROJECT_DIR)/$(BALANCE_SPEF),)
	$(call time_stage,balance)

$(TOUCHUP_PLAN): $(BALANCE_GDS)
	$(call CLOCK_MEASURE,$(BALANCE_RESULTS)/6_final.def,$@.new,$(TOUCHUP_SPEF),$(CLOCK_DIR)/balance_plan.log)
	mv $@.new $@

# Port register offsets under every size of their clock drivers, one session
# a corner on the balance round's layout and parasitics, and the sizes chosen
# from the three (flow/port_trim_plan.py): drivers whose port registers stand
# over PORT_TRIM_START ps from the mean at some corner get the size with the
# smallest worst offset, if it gains PORT_TRIM_GAIN ps and keeps the load
# slew at TT under PORT_TRIM_SLEW_MAX ps. A second pass times the sizes again
# with the first plan applied, since a resized leaf moves its siblings.
# Arguments: corner name, Liberty corner, pass, first plan (empty for none).
PORT_TRIM_SESSION = LAYOUT_DEF=$(BALANCE_RESULTS)/6_final.def LAYOUT_LEF_FILES="$(LAYOUT_LEF_FILES)" \
	TRIM_LIB_FILES="$(call corner_libs,$(2))" TRIM_CORNER=$(1) TRIM_SDC=$(FUNC_SDC) TRIM_SPEF=$(TOUCHUP_SPEF) \
	TRIM_TABLE=$(CLOCK_DIR)/port_trim_$(3)_$(1).txt PORT_HOIST_MAX=$(PORT_HOIST_MAX) PORT_TRIM_APPLY=$(4) \
	openroad -exit -no_init flow/port_trim.tcl > $(CLOCK_DIR)/port_trim_$(3)_$(1).log 2>&1

PORT_TRIM_CORNERS = slow:SS typical:TT fast:FF

# Arguments: pass, first plan (empty for none).
port_trim_pass = rm -f $(foreach corner,$(PORT_TRIM_CORNERS),$(CLOCK_DIR)/port_trim_$(1)_$(word 1,$(subst :, ,$(corner))).txt); \
	status=0; pids=""; \
	$(foreach corner,$(PORT_TRIM_CORNERS),\
	  { $(call PORT_TRIM_SESSION,$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))),$(1),$(2)); } & pids="$$pids $$!";) \
	for job in $$pids; do wait $$job || status=1; done; \
	grep -h '^port trim\|^FAIL' $(foreach corner,$(PORT_TRIM_CORNERS),$(CLOCK_DIR)/port_trim_$(1)_$(word 1,$(subst :, ,$(corner))).log); \
	test $$status -eq 0

port_trim_tables = $(foreach corner,$(PORT_TRIM_CORNERS),\
	$(word 1,$(subst :, ,$(corner)))=$(CLOCK_DIR)/port_trim_$(1)_$(word 1,$(subst :, ,$(corner))).txt)

$(PORT_TRIM_PLAN): $(TOUCHUP_PLAN) flow/port_trim.tcl flow/port_trim_plan.py flow/clock_sinks.tcl flow/eco.mk
	@$(call port_trim_pass,first,)
	python3 flow/port_trim_plan.py $(PORT_TRIM_START) $(PORT_TRIM_GAIN) $(PORT_TRIM_SLEW_MAX) $(CLOCK_DIR)/port_trim_first.tcl \
	  $(call port_trim_tables,first)
	@$(call port_trim_pass,second,$(PROJECT_DIR)/$(CLOCK_DIR)/port_trim_first.tcl)
	python3 flow/port_trim_plan.py --after $(CLOCK_DIR)/port_trim_first.tcl $(PORT_TRIM_START) $(PORT_TRIM_GAIN) \
	  $(PORT_TRIM_SLEW_MAX) $@.new $(call port_trim_tables,second)
	mv $@.new $@

$(TRIM_GDS): $(STAMP_DIR)/trim.sum
	@date +%s > $(STAMP_DIR)/trim.start
	$(call eco_round,trim,$(BALANCE_RESULTS),,$(PROJECT_DIR)/$(TOUCHUP_SPEF),,$(PROJECT_DIR)/$(PORT_TRIM_PLAN))
	$(call time_stage,trim)

$(TRIM_PLAN): $(TRIM_GDS)
	$(call CLOCK_MEASURE,$(TRIM_RESULTS)/6_final.def,$@.new,$(TRIM_SPEF),$(CLOCK_DIR)/trim_plan.log)
	mv $@.new $@

# Hold at the fast corner on the same parasitics, timed the way sign-off
# times it.
$(HOLD_LIST): $(TRIM_PLAN) flow/hold_list.tcl flow/eco.mk
	LAYOUT_DEF=$(TRIM_RESULTS)/6_final.def LAYOUT_LEF_FILES="$(LAYOUT_LEF_FILES)" HOLD_LIB_FILES="$(call corner_libs,FF)" \
	HOLD_SDC=$(FUNC_SDC) HOLD_SPEF=$(TRIM_SPEF) HOLD_LIST=$@.new HOLD_LIST_MARGIN=$(HOLD_LIST_MARGIN) \
	openroad -exit -no_init flow/hold_list.tcl > $(CLOCK_DIR)/hold_list.log 2>&1 || { tail -5 $(CLOCK_DIR)/hold_list.log; exit 1; }
	@grep '^hold list' $(CLOCK_DIR)/hold_list.log
	mv $@.new $@

$(TOUCHUP_GDS): $(STAMP_DIR)/touchup.sum
	@date +%s > $(STAMP_DIR)/touchup.start
	$(call eco_round,touchup,$(TRIM_RESULTS),,$(PROJECT_DIR)/$(TRIM_SPEF),$(PROJECT_DIR)/$(HOLD_LIST))
	$(call time_stage,touchup)

$(FINAL_GDS): $(TOUCHUP_GDS)
	@mkdir -p $(FINAL_DIR)
	cp $(TOUCHUP_RESULTS)/6_final.def $(FINAL_DEF)
	python3 scripts/gds_fixed_date.py $(TOUCHUP_GDS) $@

$(FINAL_DEF): $(FINAL_GDS)

# The touchup round writes its database and constraints with its GDS; the
# views and the ECO start from them.
$(TOUCHUP_RESULTS)/6_final.odb $(TOUCHUP_RESULTS)/6_1_fill.sdc: $(TOUCHUP_GDS)

$(ROUTED_PNG): $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_LEF_FILES="$(LAYOUT_LEF_FILES)" LAYOUT_VIEW=routed \
	openroad -exit -no_init flow/draw_layout.tcl > $(BUILD_DIR)/draw_routed.log 2>&1
	@test -s $@ || { echo "no picture written, see $(BUILD_DIR)/draw_routed.log"; exit 1; }

$(PLACED_PNG): $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_LEF_FILES="$(LAYOUT_LEF_FILES)" \
	openroad -exit -no_init flow/draw_layout.tcl > $(BUILD_DIR)/draw_layout.log 2>&1
	@test -s $@ || { echo "no picture written, see $(BUILD_DIR)/draw_layout.log"; exit 1; }

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-final check-floorplan-fault clock-report clock-report-cts clock-report-fault \
        clock-stages clock-slews bus-delays early

CHECK_FLOORPLAN = LAYOUT_DEF=$(1) FLOW_CONFIG=flow/config.mk LAYOUT_LEF_FILES="$(LAYOUT_LEF_FILES)" \
	openroad -exit -no_init flow/check_floorplan.tcl

check-floorplan: $(PLACED_DEF)
	$(call CHECK_FLOORPLAN,$(PLACED_DEF))

check-floorplan-final: $(FINAL_DEF)
	$(call CHECK_FLOORPLAN,$(FINAL_DEF))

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

# Insertion and skew limits of the clock, in ps.
CLOCK_INSERTION_MAX ?= 350
CLOCK_SKEW_MAX      ?= 80

# One session a corner: layout, parasitics, run name, corner, Liberty corner,
# and the skew limit if not the default.
CLOCK_REPORT = LAYOUT_DEF=$(1) CLOCK_PARASITICS=$(2) CLOCK_CORNER=$(4) CLOCK_LIB_FILES="$(call corner_libs,$(5))" \
	LAYOUT_LEF_FILES="$(LAYOUT_LEF_FILES)" CLOCK_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules CLOCK_PORT_REPORT=$(CLOCK_DIR)/$(3)_$(4)_ports.txt \
	CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX) CLOCK_SKEW_MAX=$(or $(6),$(CLOCK_SKEW_MAX)) \
	openroad -exit -no_init flow/clock_report.tcl > $(CLOCK_DIR)/$(3)_$(4).log 2>&1; \
	result=$$?; grep -h -e '^FAIL' -e '^PASS' -e '^Error' -e ' sinks ' -e ' earliest ' -e 'port registers' $(CLOCK_DIR)/$(3)_$(4).log; \
	test $$result -eq 0

CLOCK_CORNERS = slow:SS typical:TT fast:FF
clock_report_all = @mkdir -p $(CLOCK_DIR); status=0; \
	$(foreach corner,$(CLOCK_CORNERS),\
	  { $(call CLOCK_REPORT,$(1),$(2),$(3),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner)))); } || status=1;) \
	exit $$status

clock-report: $(FINAL_DEF)
	$(call clock_report_all,$(FINAL_DEF),extract,final)

clock-report-cts: $(CTS_DEF)
	$(call clock_report_all,$(CTS_DEF),estimate,cts)

# Stage tables of the latest, the median and the latest gated registers at
# the slow corner, on the parasitics that the clock report extracted, and the
# ten worst setup endpoints on the same parasitics.
STAGE_GATES = u_packer.g_row\[0\].u_gate.u_cell u_station_write.g_skid.u_main_gate.u_cell

clock-stages: $(FINAL_DEF)
	@test -s $(CLOCK_DIR)/final_slow_ports.spef || { echo "no extracted parasitics, run make clock-report first"; exit 1; }
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_LEF_FILES="$(LAYOUT_LEF_FILES)" CLOCK_LIB_FILES="$(call corner_libs,SS)" \
	CLOCK_SDC=$(FUNC_SDC) CLOCK_SPEF=$(CLOCK_DIR)/final_slow_ports.spef CLOCK_STAGES=$(CLOCK_DIR)/final_slow_stages.txt \
	CLOCK_GATES='$(STAGE_GATES)' openroad -exit -no_init flow/clock_stages.tcl > $(CLOCK_DIR)/final_slow_stages.log 2>&1 \
	  || { tail -5 $(CLOCK_DIR)/final_slow_stages.log; exit 1; }
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_LEF_FILES="$(LAYOUT_LEF_FILES)" TIMING_LIB_FILES="$(call corner_libs,SS)" \
	TIMING_SDC=$(FUNC_SDC) TIMING_SPEF=$(CLOCK_DIR)/final_slow_ports.spef TIMING_REPORT=$(CLOCK_DIR)/final_slow_worst.txt \
	openroad -exit -no_init flow/worst_endpoints.tcl > $(CLOCK_DIR)/final_slow_worst.log 2>&1 \
	  || { tail -5 $(CLOCK_DIR)/final_slow_worst.log; exit 1; }
	@sed -n '/^latest\|^median\|^gate\|^  stage/p' $(CLOCK_DIR)/final_slow_stages.txt
	@sed -n '/^Endpoint/,/^$$/p' $(CLOCK_DIR)/final_slow_worst.txt

# The worst clock-pin slews at TT and SS with their leaf nets, on the
# parasitics that the clock report extracted, against the tree builder's own
# wire model, and the distance from each clock gate to its registers.
clock-slews: $(FINAL_DEF)
	@status=0; for corner in typical:TT slow:SS; do \
	  name=$${corner%%:*}; lib=$${corner##*:}; \
	  test -s $(CLOCK_DIR)/final_$${name}_ports.spef || { echo "no extracted parasitics, run make clock-report first"; exit 1; }; \
	  LAYOUT_DEF=$(FINAL_DEF) LAYOUT_LEF_FILES="$(LAYOUT_LEF_FILES)" CLOCK_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  CLOCK_LIB_FILES="$$(if [ $$lib = TT ]; then echo '$(call corner_libs,TT)'; else echo '$(call corner_libs,SS)'; fi)" \
	  CLOCK_SPEF=$(CLOCK_DIR)/final_$${name}_ports.spef CLOCK_SLEWS=$(CLOCK_DIR)/final_$${name}_slews.txt \
	  openroad -exit -no_init flow/clock_slews.tcl > $(CLOCK_DIR)/final_$${name}_slews.log 2>&1 \
	    || { tail -5 $(CLOCK_DIR)/final_$${name}_slews.log; status=1; }; \
	  echo "$$lib"; cat $(CLOCK_DIR)/final_$${name}_slews.txt; \
	done; exit $$status
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_LEF_FILES="$(LAYOUT_LEF_FILES)" CLOCK_REACH_REPORT=$(CLOCK_DIR)/final_gate_reach.txt \
	openroad -exit -no_init flow/clock_gate_reach.tcl > $(CLOCK_DIR)/final_gate_reach.log 2>&1 \
	  || { tail -5 $(CLOCK_DIR)/final_gate_reach.log; exit 1; }
	@cat $(CLOCK_DIR)/final_gate_reach.txt

# The worst path of each bus plan segment at the slow corner, on the same
# parasitics.
bus-delays: $(FINAL_DEF)
	@test -s $(CLOCK_DIR)/final_slow_ports.spef || { echo "no extracted parasitics, run make clock-report first"; exit 1; }
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_LEF_FILES="$(LAYOUT_LEF_FILES)" TIMING_LIB_FILES="$(call corner_libs,SS)" \
	TIMING_SDC=$(FUNC_SDC) TIMING_SPEF=$(CLOCK_DIR)/final_slow_ports.spef BUS_PLAN=doc/bus_plan.rst \
	openroad -exit -no_init scripts/bus_segment_delays.tcl > $(CLOCK_DIR)/bus_delays.log 2>&1; \
	status=$$?; grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $(CLOCK_DIR)/bus_delays.log; exit $$status

# A skew limit of 1 ps, below any tree's, must fail the report.
clock-report-fault: $(CTS_DEF)
	@mkdir -p $(CLOCK_DIR)
	@if $(call CLOCK_REPORT,$(CTS_DEF),estimate,fault,slow,SS,1) > /dev/null; then \
	  echo "clock_report passed a skew limit of 1 ps"; exit 1; \
	fi
	@grep '^FAIL' $(CLOCK_DIR)/fault_slow.log
	@grep -q '^FAIL slow: skew' $(CLOCK_DIR)/fault_slow.log
	@echo "clock_report caught the skew over its limit"

early: $(PLACED_DEF)
	@test -f signoff/cmc.toml || { echo "signoff/cmc.toml is missing"; exit 1; }
	signoff run signoff/cmc.toml --early $(PLACED_DEF) --out build/signoff-early

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# The project's own checks that sign-off does not make. Other targets join
# the list as they are written.
OWN_CHECKS ?= clock-report check-floorplan check-floorplan-final \
              bus-plan slvt-share utilization latency scan-shift four-state views-check

# Sign-off of a block this size fits in memory with 4 cores.
SIGNOFF_CORES ?= 4
# --record here writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS  ?=

.PHONY: signoff signoff-inputs signoff-base signoff-quick own-checks

# Release 1.1's layout, rebuilt from the sources, and the ECO's layout on it,
# each signed off in both modes with its views and own checks. Both layouts
# and their views are built first, one step after the other; then the two
# sign-offs run side by side. All checks run, and any failure fails the
# target.
signoff:
	@$(MAKE) --no-print-directory -j1 signoff-inputs
	@$(MAKE) --no-print-directory -j2 signoff-base eco-signoff

signoff-inputs: $(FINAL_DEF) $(FINAL_GDS) $(SYNTH_NETLIST) views \
	$(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_NETLIST) eco-views

signoff-base: $(FINAL_DEF) $(FINAL_GDS) $(SYNTH_NETLIST) views
	@status=0; \
	signoff run signoff/cmc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/cmc || status=1; \
	$(MAKE) --no-print-directory -j1 -k $(OWN_CHECKS) || status=1; \
	exit $$status

# Slack and electrical checks of the layout as it stands, between layouts.
signoff-quick:
	signoff run signoff/cmc.toml --only slack,electrical --out build/signoff/quick

own-checks:
	$(MAKE) --no-print-directory -j1 -k $(OWN_CHECKS)

# ---------------------------------------------------------------------------
# Housekeeping
# ---------------------------------------------------------------------------
.PHONY: clean
clean:
	rm -rf $(BUILD_DIR)

# ---------------------------------------------------------------------------
# Tests and continuous integration
# ---------------------------------------------------------------------------
.PHONY: test-model model bench ci

# The reference model's own tests.
test-model:
	python3 -m pytest -q -p no:cacheprovider model

# The protocol models, outside continuous integration.
model:
	bash model/run_models.sh

# The testbench on the RTL, with coverage and mutants.
bench:
	signoff run signoff/cmc.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Every landing: the tests of the model, the bench on the RTL and on the
# ECO's patched copy, the flow through placement with its checks, the
# equivalence of the placed netlist and the early sign-off of the placement.
ci: test-model bench eco-test-model eco-bench place check-floorplan check-floorplan-fault equivalence early
