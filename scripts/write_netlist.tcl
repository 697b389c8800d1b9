# ===========================================================================
# write_netlist.tcl : Verilog netlist of a placed or routed layout
# ===========================================================================

foreach lef $::env(LAYOUT_LEF_FILES) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Taps, fill and decap cells have no function to simulate.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
        dict set physical [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical] $::env(NETLIST)
