# ===========================================================================
# checks.mk : own checks of bus plan, cells and simulation
# ===========================================================================

include tools/checks_tools.mk

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------
CHECK_DEF     ?= build/flow/final/cmc.def
CHECK_THREADS ?= 4
CHECK_DIR     := build/checks

# Work of one layout, kept apart from that of another DEF
CHECK_WORK    := $(CHECK_DIR)/$(subst /,_,$(basename $(CHECK_DEF)))
CHECK_FAULTS  := $(CHECK_WORK)/faults

# The specification's limit on SLVT cells, in percent of the logic cells
SLVT_SHARE_MAX := 25

SCAN_CHAINS := $(shell sed -n 's/^export SCAN_CHAINS *= *//p' flow/config.mk)

CHECK_LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF_FILES)

# $(call layout_check,SCRIPT,DEF) runs a script on a DEF in OpenROAD.
layout_check = LAYOUT_LEF_FILES="$(CHECK_LEF_FILES)" LAYOUT_DEF=$(2) openroad -exit -no_init $(1)

# $(call verdict_lines,LOG) follows a check: it prints the check's own lines
# of the log, the errors of a run that broke off, and passes its status on.
verdict_lines = status=$$?; grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' $(1); exit $$status

# The kit's cell models are RVT only. The LVT and SLVT cells have the same
# function, so the simulated copy of a netlist names the RVT models.
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS    = $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MACRO_MODELS   = $(foreach macro,$(MACROS),sim/macros/$(macro).sv)
RTL_CELL_MODELS = sim/cells/ICGx1_ASAP7_75t_R.sv
fold_flavours  = sed -E 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g'

CHECK_NETLIST = $(CHECK_WORK)/cmc.v
CHAIN_ARGS    = $(CHECK_WORK)/chains.args

.PHONY: bus-plan bus-plan-fault slvt-share slvt-share-fault utilization utilization-fault \
        latency latency-fault scan-shift scan-shift-fault four-state four-state-fault \
        project-checks project-checks-fault

project-checks: bus-plan slvt-share utilization latency scan-shift four-state
project-checks-fault: bus-plan-fault slvt-share-fault utilization-fault latency-fault \
                      scan-shift-fault four-state-fault

# ---------------------------------------------------------------------------
# Netlist and scan chains of the layout
# ---------------------------------------------------------------------------
$(CHECK_NETLIST): $(CHECK_DEF) scripts/write_netlist.tcl
	@mkdir -p $(CHECK_WORK)
	@echo "netlist of $(CHECK_DEF) in $@"
	@NETLIST=$@.written $(call layout_check,scripts/write_netlist.tcl,$(CHECK_DEF)) > $(CHECK_WORK)/write_netlist.log 2>&1 \
	  || { tail -20 $(CHECK_WORK)/write_netlist.log; exit 1; }
	@$(fold_flavours) $@.written > $@
	@rm $@.written

$(CHAIN_ARGS): $(CHECK_DEF) scripts/scan_chains.tcl flow/config.mk
	@mkdir -p $(CHECK_WORK)
	@SCAN_CHAINS=$(SCAN_CHAINS) SCAN_PLUSARGS=$@ \
	  $(call layout_check,scripts/scan_chains.tcl,$(CHECK_DEF)) > $(CHECK_WORK)/scan_chains.log 2>&1 \
	  || { grep -v '^\[INFO' $(CHECK_WORK)/scan_chains.log | tail -20; rm -f $@; exit 1; }
	@grep '^chain\|^scan chains\|^clock gates' $(CHECK_WORK)/scan_chains.log

# ---------------------------------------------------------------------------
# Bus plan
# ---------------------------------------------------------------------------
bus-plan: $(CHECK_DEF) doc/bus_plan.rst scripts/bus_plan_check.tcl
	@mkdir -p $(CHECK_WORK)
	@BUS_PLAN=doc/bus_plan.rst $(call layout_check,scripts/bus_plan_check.tcl,$(CHECK_DEF)) \
	  > $(CHECK_WORK)/bus_plan.log 2>&1; $(call verdict_lines,$(CHECK_WORK)/bus_plan.log)

# A copy of the layout with one bit of the middle crossbar station at the
# west edge must fail.
bus-plan-fault: $(CHECK_DEF) doc/bus_plan.rst scripts/bus_plan_check.tcl
	@mkdir -p $(CHECK_FAULTS)
	sed -f tests/cases/bus_plan_moved_station.sed $(CHECK_DEF) > $(CHECK_FAULTS)/moved_station.def
	@if cmp -s $(CHECK_DEF) $(CHECK_FAULTS)/moved_station.def; then echo "the station bit was not found in $(CHECK_DEF)"; exit 1; fi
	@if BUS_PLAN=doc/bus_plan.rst $(call layout_check,scripts/bus_plan_check.tcl,$(CHECK_FAULTS)/moved_station.def) \
	    > $(CHECK_FAULTS)/bus_plan.log 2>&1; then \
	  echo "bus_plan_check passed a moved station"; exit 1; \
	fi
	@grep 'stage_middle\[7\]' $(CHECK_FAULTS)/bus_plan.log
	@grep -q '^FAIL station u_xbar_pipe.stage_middle: .*stage_middle\[7\]' $(CHECK_FAULTS)/bus_plan.log
	@echo "bus_plan_check caught the moved station"

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
slvt-share: $(CHECK_DEF) scripts/vt_share.tcl
	@mkdir -p $(CHECK_WORK)
	@SLVT_SHARE_MAX=$(SLVT_SHARE_MAX) $(call layout_check,scripts/vt_share.tcl,$(CHECK_DEF)) \
	  > $(CHECK_WORK)/vt_share.log 2>&1; $(call verdict_lines,$(CHECK_WORK)/vt_share.log)

# A copy with every RVT cell made SLVT must fail.
slvt-share-fault: $(CHECK_DEF) scripts/vt_share.tcl
	@mkdir -p $(CHECK_FAULTS)
	sed -f tests/cases/slvt_share_swap.sed $(CHECK_DEF) > $(CHECK_FAULTS)/slvt.def
	@if SLVT_SHARE_MAX=$(SLVT_SHARE_MAX) $(call layout_check,scripts/vt_share.tcl,$(CHECK_FAULTS)/slvt.def) \
	    > $(CHECK_FAULTS)/vt_share.log 2>&1; then \
	  echo "vt_share passed a netlist of SLVT cells"; exit 1; \
	fi
	@grep '^FAIL SLVT share' $(CHECK_FAULTS)/vt_share.log
	@echo "vt_share caught the SLVT cells"

utilization: $(CHECK_DEF) scripts/utilization.tcl flow/config.mk
	@mkdir -p $(CHECK_WORK)
	@FLOW_CONFIG=flow/config.mk $(call layout_check,scripts/utilization.tcl,$(CHECK_DEF)) \
	  > $(CHECK_WORK)/utilization.log 2>&1; $(call verdict_lines,$(CHECK_WORK)/utilization.log)

# A copy whose core has lost its northern rows must fail.
utilization-fault: $(CHECK_DEF) scripts/utilization.tcl flow/config.mk
	@mkdir -p $(CHECK_FAULTS)
	awk -f tests/cases/utilization_half_core.awk $(CHECK_DEF) > $(CHECK_FAULTS)/half_core.def
	@if FLOW_CONFIG=flow/config.mk $(call layout_check,scripts/utilization.tcl,$(CHECK_FAULTS)/half_core.def) \
	    > $(CHECK_FAULTS)/utilization.log 2>&1; then \
	  echo "utilization passed a core of half the area"; exit 1; \
	fi
	@grep '^FAIL utilization' $(CHECK_FAULTS)/utilization.log
	@echo "utilization caught the smaller core"

# ---------------------------------------------------------------------------
# Netlist simulation
# ---------------------------------------------------------------------------
PORT_BENCH = tests/netlist/cmc_port_tb.sv
SCAN_BENCH = tests/netlist/cmc_scan_tb.sv

latency: $(CHECK_NETLIST) $(PORT_BENCH)
	$(call run_netlist_simulation,cmc_port_tb,$(PORT_BENCH) $(CHECK_NETLIST) $(CELL_MODELS) $(MACRO_MODELS),,$(CHECK_WORK)/latency.log) \
	  || { grep -i 'error\|fail' $(CHECK_WORK)/latency.log | head -20; exit 1; }
	@grep '^latency\|^PASS' $(CHECK_WORK)/latency.log

# The netlist behind one more register on dram_cmd must fail.
latency-fault: $(CHECK_NETLIST) $(PORT_BENCH) tests/cases/latency_extra_stage.sv
	@mkdir -p $(CHECK_FAULTS)
	sed 's/^module cmc (/module cmc_core (/' $(CHECK_NETLIST) > $(CHECK_FAULTS)/cmc_core.v
	@if $(call run_netlist_simulation,cmc_port_tb,$(PORT_BENCH) tests/cases/latency_extra_stage.sv \
	    $(CHECK_FAULTS)/cmc_core.v $(CELL_MODELS) $(MACRO_MODELS),,$(CHECK_FAULTS)/latency.log); then \
	  echo "the port bench passed a slower netlist"; exit 1; \
	fi
	@grep 'FAIL latency' $(CHECK_FAULTS)/latency.log
	@grep -q 'FAIL latency l2_req to dram_cmd' $(CHECK_FAULTS)/latency.log
	@echo "the port bench caught the extra cycle"

scan-shift: $(CHECK_NETLIST) $(CHAIN_ARGS) $(SCAN_BENCH)
	$(call run_netlist_simulation,cmc_scan_tb,$(SCAN_BENCH) $(CHECK_NETLIST) $(CELL_MODELS) $(MACRO_MODELS),\
	  $$(cat $(CHAIN_ARGS)),$(CHECK_WORK)/scan_shift.log) \
	  || { grep -i 'error\|fail' $(CHECK_WORK)/scan_shift.log | head -20; exit 1; }
	@grep '^chain\|^PASS' $(CHECK_WORK)/scan_shift.log

# The netlist with one scan input cut, shifted against the lengths of the
# intact layout, must fail.
scan-shift-fault: $(CHECK_NETLIST) $(CHAIN_ARGS) $(SCAN_BENCH)
	@mkdir -p $(CHECK_FAULTS)
	sed -f tests/cases/scan_shift_cut_chain.sed $(CHECK_NETLIST) > $(CHECK_FAULTS)/cmc_cut.v
	@if cmp -s $(CHECK_NETLIST) $(CHECK_FAULTS)/cmc_cut.v; then echo "the scan input to cut was not found"; exit 1; fi
	@if $(call run_netlist_simulation,cmc_scan_tb,$(SCAN_BENCH) $(CHECK_FAULTS)/cmc_cut.v $(CELL_MODELS) $(MACRO_MODELS),\
	    $$(cat $(CHAIN_ARGS)),$(CHECK_FAULTS)/scan_shift.log); then \
	  echo "the scan bench passed a cut chain"; exit 1; \
	fi
	@grep '^FAIL chain' $(CHECK_FAULTS)/scan_shift.log
	@echo "the scan bench caught the cut chain"

# ---------------------------------------------------------------------------
# Four-state RTL simulation
# ---------------------------------------------------------------------------
four-state: $(PORT_BENCH) $(DESIGN_FILES)
	@mkdir -p $(CHECK_DIR)
	$(call run_simulation,cmc_port_tb,$(PORT_BENCH) $(DESIGN_FILES) $(MACRO_MODELS) $(RTL_CELL_MODELS),,$(CHECK_DIR)/four_state.log) \
	  || { grep -i 'error\|fail' $(CHECK_DIR)/four_state.log | head -20; exit 1; }
	@grep '^latency\|^PASS' $(CHECK_DIR)/four_state.log

# A copy of the RTL whose read-data valid register is not reset must fail.
FOUR_STATE_FAULT_DIR = $(CHECK_DIR)/four_state_fault
four-state-fault: $(PORT_BENCH) $(DESIGN_FILES)
	@mkdir -p $(FOUR_STATE_FAULT_DIR)
	sed -f tests/cases/four_state_unreset_valid.sed rtl/cmc_l2_port.sv > $(FOUR_STATE_FAULT_DIR)/cmc_l2_port.sv
	@if cmp -s rtl/cmc_l2_port.sv $(FOUR_STATE_FAULT_DIR)/cmc_l2_port.sv; then echo "the reset to remove was not found"; exit 1; fi
	@if $(call run_simulation,cmc_port_tb,$(PORT_BENCH) $(filter-out rtl/cmc_l2_port.sv,$(DESIGN_FILES)) \
	    $(FOUR_STATE_FAULT_DIR)/cmc_l2_port.sv $(MACRO_MODELS) $(RTL_CELL_MODELS),,$(FOUR_STATE_FAULT_DIR)/four_state.log); then \
	  echo "the four-state run passed an unreset valid"; exit 1; \
	fi
	@grep -m3 'control output unknown' $(FOUR_STATE_FAULT_DIR)/four_state.log
	@echo "the four-state run caught the unreset valid"
