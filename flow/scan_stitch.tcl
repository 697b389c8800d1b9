# ===========================================================================
# scan_stitch.tcl : scan chains ordered by location
# ===========================================================================
# With every pin fixed the flow skips its first global placement, so it is run
# here. The scan flops are then walked west to east in columns, up one column
# and down the next, and the walk is cut into chains whose lengths differ by at
# most one flop. SDFH has only QN, so each chain inverts at every stage.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

global_placement -skip_io -density [place_density_with_lb_addon]

# ---------------------------------------------------------------------------
# Walk
# ---------------------------------------------------------------------------
set column_width [expr {int(6.0 * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {$x / $column_width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend flops [list $column $key $x $inst]
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
set chains $::env(SCAN_CHAINS)
set count [llength $flops]
if {$count < $chains} {
    utl::error FLW 941 "only $count scan flops for $chains chains"
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 942 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach member $members {
        set inst [lindex $member 3]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The RTL ties the scan output low; the last flop of the chain drives it now.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set tied_net [$out_port getNet]
    if {$tied_net ne "NULL"} {
        foreach iterm [$tied_net getITerms] {
            set driver [$iterm getInst]
            if {[string match TIELO* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        $out_port disconnect
        if {[llength [$tied_net getITerms]] == 0 && [llength [$tied_net getBTerms]] == 0} {
            odb::dbNet_destroy $tied_net
        }
    }
    $out_port connect $previous
    utl::info FLW 943 "scan chain $chain: $length flops"
}
