# ===========================================================================
# trunk_layers.tcl : router layers of the clock trunk
# ===========================================================================
# laypnr keeps a net to a layer range by set_net_routing. The trunk runs on
# M6 and M7, where its double-width rule applies.

set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {$name in {clk clock_root clock_gate_west clock_gate_east} || [string match clock_trunk_* $name]} {
        lappend trunk_nets $name
    }
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
