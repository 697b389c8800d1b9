# ===========================================================================
# place_start.tcl : before the first global placement
# ===========================================================================
# The station fences, then the spare cell clusters, which are fixed so that
# global placement works round them.

source $::env(PROJECT_DIR)/flow/station_fence.tcl
source $::env(PROJECT_DIR)/flow/spare_cells.tcl
