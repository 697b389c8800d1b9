# ===========================================================================
# trunk_layers.tcl : router layers of the clock trunk
# ===========================================================================
# laypnr keeps a net to a layer range by set_net_routing. The clk net and
# every net of the trunk's wide rule run on M6 and M7, where the rule applies.

set trunk_nets {clk}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk_nets [$net getName]
    }
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
