# ===========================================================================
# eco_tools.mk : tool command of the functional ECO's gate patch
# ===========================================================================

# ---------------------------------------------------------------------------
# Gate patch
# ---------------------------------------------------------------------------
# The patch is found between the two synthesized netlists, at the corner and
# with the libraries of synthesis.
$(ECO_PATCH): $(ECO_NETLIST) $(ECO_BASE_NETLIST) tools/eco_patch.tcl
	@mkdir -p $(dir $@)
	ECO_LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SYNTH_LEF_FILES)" \
	ECO_LIB_FILES="$(SYNTH_LIB_FILES) $(MACRO_LIB_FILES)" DESIGN_TOP=$(DESIGN_TOP) \
	ECO_BASE_NETLIST=$(ECO_BASE_NETLIST) ECO_NETLIST=$(ECO_NETLIST) ECO_PATCH=$@.new \
	  $(PNR_RUN) tools/eco_patch.tcl > $(ECO_BUILD)/patch.log 2>&1 || { grep -v '^\[WARNING STA' $(ECO_BUILD)/patch.log | tail -20; exit 1; }
	@grep 'ECO-00\|FLW-095' $(ECO_BUILD)/patch.log
	mv $@.new $@

# ---------------------------------------------------------------------------
# Patch round
# ---------------------------------------------------------------------------
# Layer range of the patch's nets, by the router's own command.
export ECO_LAYERS_TCL = $(PROJECT_DIR)/tools/eco_layers.tcl
