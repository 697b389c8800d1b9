# ===========================================================================
# route.mk : routing and finishing settings for cmc
# ===========================================================================

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/flow/global_route_settings.tcl
export POST_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/global_route_repeaters.tcl
export BUS_PLAN               = $(PROJECT_DIR)/doc/bus_plan.rst

# ---------------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL   = $(PROJECT_DIR)/flow/final_settings.tcl
