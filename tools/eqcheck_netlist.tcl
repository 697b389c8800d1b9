# ===========================================================================
# eqcheck_netlist.tcl : layout netlist for the equivalence check
# ===========================================================================
# The scan outputs leave the netlist, as they leave the reference: the RTL
# ties them low and the layout drives them from the chains.

read_db $::env(STAGE_ODB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
