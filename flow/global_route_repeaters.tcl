# ===========================================================================
# global_route_repeaters.tcl : bus repeaters after global route repair
# ===========================================================================

global_route -start_incremental
source $::env(PROJECT_DIR)/flow/bus_repeaters.tcl
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
