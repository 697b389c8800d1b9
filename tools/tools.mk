# ===========================================================================
# tools.mk : tool commands and rules for synthesis, layout and equivalence
# ===========================================================================

SYNTH_EXE  ?= gatesyn
PNR_EXE    ?= /usr/local/bin/laypnr
EQUIV_EXE  ?= eqcheck

# The layout flow takes the place and route tool in place of OpenROAD.
export OPENROAD_EXE = $(PNR_EXE)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
SYNTH_LIB_FILES = \
	$(foreach vt,LVT RVT SLVT,\
	  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

SYNTH_LEF_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEF_FILES)

SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
                 DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

SYNTH_STAGES  = $(SYNTH_DIR)/stages
SYNTH_REPORTS = $(SYNTH_DIR)/reports

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_STAGES)
	DESIGN_TOP=$(DESIGN_TOP) DESIGN_FILES="$(DESIGN_FILES)" DESIGN_INCLUDES="$(DESIGN_INCLUDES)" PACK_TILES=$(PACK_TILES) \
	SYNTH_NETLIST=$(SYNTH_DIR)/cmc.tmp.v SYNTH_STAGES=$(SYNTH_STAGES) SYNTH_REPORTS=$(SYNTH_REPORTS) \
	SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(FUNC_SDC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_LIB_FILES="$(SYNTH_LIB_FILES)" SYNTH_MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef SYNTH_LEF_FILES="$(SYNTH_LEF_FILES)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	mv $(SYNTH_DIR)/cmc.tmp.v $@
	awk -v tiles=$(PACK_TILES) -f tools/cell_counts.awk $(SYNTH_REPORTS)/cell_usage.rpt | tee $(SYNTH_REPORTS)/summary.txt

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(THREADS)

# The global route log is read by the gate ahead of detailed routing.
ROUTE_GATE = tools/route_gate.sh

# Layer range of the clock trunk, which only the router's own command sets.
export TRUNK_LAYERS_TCL = $(PROJECT_DIR)/tools/trunk_layers.tcl

# Layer ranges of the bus plan's nets, by the router's own command.
export BUS_LAYERS_TCL = $(PROJECT_DIR)/tools/bus_layers.tcl

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# eqcheck refuses paths through symbolic links, and build/ may be one.
EQUIV_DIR = $(shell mkdir -p $(BUILD_DIR)/equivalence && realpath $(BUILD_DIR)/equivalence)

EQUIV_ENV = DESIGN_TOP=$(DESIGN_TOP) DESIGN_FILES="$(DESIGN_FILES)" DESIGN_INCLUDES="$(DESIGN_INCLUDES)" PACK_TILES=$(PACK_TILES) \
	EQUIV_LIB_FILES="$(SYNTH_LIB_FILES) $(MACRO_LIB_FILES)" SYNTH_EXE=$(SYNTH_EXE) \
	EQUIV_EXE=$(EQUIV_EXE) THREADS=$(THREADS)

.PHONY: equivalence equivalence-synth equivalence-place
equivalence: equivalence-synth equivalence-place

equivalence-synth: $(SYNTH_NETLIST)
	$(EQUIV_ENV) tools/eqcheck.sh $(EQUIV_DIR)/synth $(SYNTH_NETLIST) $(SYNTH_STAGES)

equivalence-place: $(PLACED_DEF)
	@mkdir -p $(EQUIV_DIR)
	STAGE_ODB=$(LAYOUT_RESULTS)/3_place.odb NETLIST=$(EQUIV_DIR)/cmc_placed.v \
	  $(PNR_RUN) tools/eqcheck_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	$(EQUIV_ENV) tools/eqcheck.sh $(EQUIV_DIR)/place $(EQUIV_DIR)/cmc_placed.v $(SYNTH_STAGES) scan
