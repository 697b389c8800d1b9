# ===========================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ===========================================================================
# DFFHQNxN becomes SDFHxN of the same flavour, keeping its name and nets. The
# scan enable goes to every SE pin now; scan inputs are stitched after a first
# global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 931 "port scan_en has no net"
}

set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        if {[string match DFF* $master_name]} {
            lappend missing "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
        lappend missing "[$inst getName] ($master_name)"
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

if {[llength $missing]} {
    utl::error FLW 932 "flops without a scan twin: [lrange $missing 0 9]"
}
utl::info FLW 933 "swapped $swapped flops for scan flops"
