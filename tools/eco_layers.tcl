# ===========================================================================
# eco_layers.tcl : layer range of the gate patch's nets
# ===========================================================================

if {[llength $low_nets]} {
    set_net_routing -layers $::env(ECO_LOW_LAYERS) [get_nets $low_nets]
}
