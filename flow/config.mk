# ===========================================================================
# config.mk : layout flow settings for cmc on ASAP7
# ===========================================================================
# The project Makefile exports PROJECT_DIR, SYNTH_NETLIST, FUNC_SDC and the
# macro file lists before it calls the flow with this file.

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
export PLATFORM              = asap7
export DESIGN_NAME           = cmc
export DESIGN_NICKNAME       = cmc
export VERILOG_FILES         = $(SYNTH_NETLIST)
export SYNTH_NETLIST_FILES   = $(SYNTH_NETLIST)
export SDC_FILE              = $(FUNC_SDC)

# The flow drops SDC_FILE after synthesis. The clock tree step re-sources the
# constraints from this name once the tree is built.
export FLOW_SDC              = $(PROJECT_DIR)/$(FUNC_SDC)

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------
# LVT is named first, so flops, taps, ties and fill are LVT.
export ASAP7_USE_VT          = LVT RVT SLVT
export CORNER                = WC
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export ADDITIONAL_LIBS       = $(MACRO_LIB_FILES)
export ADDITIONAL_LEFS       = $(MACRO_LEF_FILES)

# Every flop needs a scan twin, so the flop with a true output stays out, and
# flops stay LVT. The platform overwrites DONT_USE_CELLS, so the project
# Makefile hands this list to the flow on its command line.
export FLOW_DONT_USE_CELLS   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* \
                               DHL* DLL* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Core width and height in um, the one setting that sizes the block. Placed
# cells of 14,296 um2 and macros of 10,606 um2 at 50% need 49,800 um2, which
# at about 4:1 gives 448 by 112 um.
CORE_OUTLINE                ?= 448 112
CORE_MARGIN_UM               = 1.08

core_width                   = $(word 1,$(CORE_OUTLINE))
core_height                  = $(word 2,$(CORE_OUTLINE))
export CORE_AREA             = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) \
                               $(shell echo "$(CORE_MARGIN_UM) + $(core_width)" | bc) \
                               $(shell echo "$(CORE_MARGIN_UM) + $(core_height)" | bc)
export DIE_AREA              = 0 0 \
                               $(shell echo "2 * $(CORE_MARGIN_UM) + $(core_width)" | bc) \
                               $(shell echo "2 * $(CORE_MARGIN_UM) + $(core_height)" | bc)

# The plan sizes the core for 50% once placement has added its buffers.
export PLACED_UTILIZATION_MAX = 55

export PRE_FLOORPLAN_TCL     = $(PROJECT_DIR)/flow/repair_settings.tcl
export FOOTPRINT_TCL         = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL   = $(PROJECT_DIR)/flow/macro_place.tcl
export POST_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/scan_swap.tcl
export TAPCELL_TCL           = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL               = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL          = $(PROJECT_DIR)/flow/pdn_check.tcl

export MACRO_ROWS_HALO_X     = 1.0
export MACRO_ROWS_HALO_Y     = 1.0

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
export SCAN_CHAINS           = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY         = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/station_fence.tcl
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1

export PRE_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/repair_settings.tcl
export PRE_RESIZE_TCL        = $(PROJECT_DIR)/flow/repair_settings.tcl
export POST_RESIZE_TCL       = $(PROJECT_DIR)/flow/place_repair.tcl
export PRE_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/repair_settings.tcl


# ---------------------------------------------------------------------------
# Later stages
# ---------------------------------------------------------------------------
# Each stage from the clock tree on keeps its settings in a file of its own, so
# that a change there reruns that stage and the ones after it alone.
include $(PROJECT_DIR)/flow/clock.mk
include $(PROJECT_DIR)/flow/route.mk
