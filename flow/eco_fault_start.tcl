# ===========================================================================
# eco_fault_start.tcl : a damaged start database for the patch round's guard
# ===========================================================================
# The patch round stops when a register that the patch reads or drives is
# stored in the layout with another next state than the released netlist's
# (FLW-0987 for a complement, FLW-0988 otherwise). No release layout has
# such a register, so this script makes one in a copy of the start:
#
#   FAULT_KIND=invert  an inverter is put before the D pin of the first
#                      register of the patch
#   FAULT_KIND=other   the D pin of that register is tied to the D net of the
#                      next register of the patch whose next state differs
#
# Inputs: FAULT_START (start database), ECO_PATCH (the patch, for its
# register lines), FAULT_KIND, FAULT_ODB (the damaged database written).

read_db $::env(FAULT_START)
set block [ord::get_db_block]
set db    [ord::get_db]

set registers {}
set file [open $::env(ECO_PATCH)]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "register"} {
        lappend registers [lindex $line 1] [lindex $line 2]
    }
}
close $file
if {[llength $registers] < 4} {
    utl::error FLW 1001 "the patch names fewer than two registers"
}

lassign $registers name signature
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    utl::error FLW 1002 "register $name of the patch is not in the start database"
}
set data [$inst findITerm D]
set net  [$data getNet]

switch $::env(FAULT_KIND) {
    invert {
        set master [$db findMaster INVx1_ASAP7_75t_R]
        set inverter [odb::dbInst_create $block $master fault_inverter]
        set inverted [odb::dbNet_create $block fault_inverted]
        $data disconnect
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $inverted
        $data connect $inverted
        utl::info FLW 1003 "fault: D of $name now reads the complement of [$net getName]"
    }
    other {
        set other ""
        scan $signature %llx value
        set complement [format %016llx [expr {~$value & 0xFFFFFFFFFFFFFFFF}]]
        foreach {candidate candidate_signature} [lrange $registers 2 end] {
            if {$candidate_signature ne $signature && $candidate_signature ne $complement} {
                set other $candidate
                break
            }
        }
        if {$other eq ""} {
            utl::error FLW 1004 "no register of the patch has another next state than $name"
        }
        set other_net [[[$block findInst $other] findITerm D] getNet]
        $data disconnect
        $data connect $other_net
        utl::info FLW 1005 "fault: D of $name now reads [$other_net getName], the D net of $other"
    }
    default {
        utl::error FLW 1006 "unknown FAULT_KIND $::env(FAULT_KIND)"
    }
}
write_db $::env(FAULT_ODB)
