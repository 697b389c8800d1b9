# ===========================================================================
# global_route_settings.tcl : cell choices and net layers for routing
# ===========================================================================

source $::env(PROJECT_DIR)/flow/repair_settings.tcl

# The trunk keeps to M6 and M7, where its double-width rule applies.
if {[info exists ::env(TRUNK_LAYERS_TCL)]} {
    source $::env(TRUNK_LAYERS_TCL)
}

source $::env(PROJECT_DIR)/flow/bus_layers.tcl
