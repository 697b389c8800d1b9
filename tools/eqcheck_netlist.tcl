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

# Spare cells leave it too. On the placed layout nothing reads them: each
# spare output must be open or drive only its own cluster's cells.
foreach net [$block getNets] {
    if {[string match $::env(SPARE_PREFIX)* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
set spares 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $::env(SPARE_PREFIX)* $name]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![string match $::env(SPARE_PREFIX)* [[$load getInst] getName]]} {
                puts "FAIL spare $name drives [[$load getInst] getName]"
                exit 1
            }
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr spares
}
puts "spare cells left out: $spares"

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
