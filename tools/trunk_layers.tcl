# ===========================================================================
# trunk_layers.tcl : router layers of the clock trunk
# ===========================================================================
# laypnr keeps a net to a layer range by set_net_routing. The trunk runs on
# M6 and M7, where its double-width rule applies.

set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {$name in {clk clock_root_net clock_gate_west_net clock_gate_east_net} || [string match clock_trunk_*_net $name]} {
        lappend trunk_nets $name
    }
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
