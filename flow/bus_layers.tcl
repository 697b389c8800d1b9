# ===========================================================================
# bus_layers.tcl : routing layers of the bus plan's nets
# ===========================================================================
# The nets of every segment in the bus plan that span more than the plan's
# pin access length keep to the layers of their bus. Left free, the router
# put a quarter of the bus wire on M2 and M3, in pieces of up to 66 um.
# Shorter nets stay free, since 25,600 nets held to M4 and above cost the
# logic between the stations 40 ps.

source $::env(PROJECT_DIR)/scripts/bus_plan_nets.tcl

set tables [read_tables $::env(BUS_PLAN)]
set bus_layers {}
set bus_access {}
foreach bus [plan_table $tables {Bus Width Layers}] {
    set layers [layer_list [dict get $bus Layers]]
    dict set bus_layers [dict get $bus Bus] "[lindex $layers 0]-[lindex $layers end]"
    dict set bus_access [dict get $bus Bus] [dict get $bus {Pin access (um)}]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set segments [plan_table $tables {Bus From To}]
if {![dict size $bus_layers] || ![llength $segments]} {
    utl::error FLW 990 "no layer or segment table in $::env(BUS_PLAN)"
}
index_registers

# Net names by layer range, for the router's own layer setting.
set ::bus_layer_nets {}
foreach segment $segments {
    set range [dict get $bus_layers [dict get $segment Bus]]
    set access [dict get $bus_access [dict get $segment Bus]]
    foreach net [segment_nets [dict get $segment From] [dict get $segment To]] {
        set box [$net getTermBBox]
        if {([$box dx] + [$box dy]) / double($dbu) > $access} {
            dict lappend ::bus_layer_nets $range [$net getName]
        }
    }
}
dict for {range names} $::bus_layer_nets {
    utl::info FLW 991 "[llength [lsort -unique $names]] bus nets on $range"
}
if {[info exists ::env(BUS_LAYERS_TCL)]} {
    source $::env(BUS_LAYERS_TCL)
}
