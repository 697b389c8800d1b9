# ===========================================================================
# bus_layers.tcl : router layers of the bus nets
# ===========================================================================
# laypnr keeps a net to a layer range by set_net_routing, which nets behind
# later buffers take over.

dict for {range names} $::bus_layer_nets {
    set nets [get_nets [lsort -unique $names]]
    utl::info FLW 992 "[llength $nets] bus nets kept to $range"
    set_net_routing -layers $range $nets
}
