# ===========================================================================
# spare_cells.tcl : spare cell clusters, placed and fixed before placement
# ===========================================================================
# Each cluster holds the mix of SPARE_CELLS (flow/config.mk) and its own
# tie-high and tie-low cells, packed on three rows around a middle of
# flow/spare_clusters.tcl. Every gate input is tied, high or low as below,
# and gate outputs stay open. The flop takes the scan enable like every
# register and its data input is tied low. Its clock and scan input are
# tied low too until the clock tree is built; then it takes the clock of its
# nearest leaf and joins a scan chain (flow/cts_repair.tcl). The cells are fixed and the gates kept from repair, so that the
# placer, the legalizer and every later step work round them. All instance
# and net names start with SPARE_PREFIX.

source $::env(PROJECT_DIR)/flow/spare_clusters.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set prefix $::env(SPARE_PREFIX)

# Inputs tied high; the rest are tied low. AND and NAND inputs are high, OR
# and NOR inputs low, one input of each AND term of AO21 and AO22 high and
# the other low, and the OR term of OA21 held open by A2. Any single input
# lifted from its tie then reaches the output, but for A1 of AO21, A1 and B1
# of AO22 and A1 of OA21.
set ::spare_high_pins {and2 {A B} nand2 {A B} oa21 {A2 B} ao21 {A1} ao22 {A1 B1}}

proc tied_high {kind pin} {
    if {![dict exists $::spare_high_pins $kind]} {
        return 0
    }
    return [expr {$pin in [dict get $::spare_high_pins $kind]}]
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 1101 "no cell $name for the spare clusters"
    }
    return $master
}

# Mix: kind, cell and count for each type, and the rows they are packed on.
# The flop and the ties go on the first row, the gates on the second, the
# inverters, OR, NOR and buffers on the third.
set mix {}
foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] kind cell count
    lappend mix [list $kind [spare_master $cell] $count]
}
set tie_high [spare_master $::env(SPARE_TIE_HIGH)]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 1106 "port scan_en needs a net for the spare flops"
}
set tie_low  [spare_master $::env(SPARE_TIE_LOW)]
set row_of {flop 0 tiehi 0 tielo 0 buf4 0 ao22 1 oa21 1 ao21 1 and2 1 nand2 1}

# Fixed cells of the floorplan (taps and end caps): {row_y x0 x1}. The hook
# runs inside a procedure of the flow, so the tables the procedures read are
# global.
set ::spare_taken {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::spare_taken [list [$box yMin] [$box xMin] [$box xMax]]
}

# Rows by height: {y orient x_origin site_width x_end}.
set ::spare_rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x_origin y_origin
    dict lappend ::spare_rows $y_origin [list [$row getOrient] $x_origin [[$row getSite] getWidth] [[$row getBBox] xMax]]
}

# The row piece at height y that holds x, or none.
proc row_at {y x} {
    if {![dict exists $::spare_rows $y]} {
        return ""
    }
    foreach piece [dict get $::spare_rows $y] {
        lassign $piece orient x_origin site_width x_end
        if {$x >= $x_origin && $x < $x_end} {
            return $piece
        }
    }
    return ""
}

# Places an instance on row y at the first site from x on that is clear of
# the fixed cells and of the spares placed before; returns the x after it.
proc put_on_row {inst y x} {
    set piece [row_at $y $x]
    if {$piece eq ""} {
        utl::error FLW 1102 "no row at [expr {$y / double([[ord::get_db_block] getDbUnitsPerMicron])}] um for spare [$inst getName]"
    }
    lassign $piece orient x_origin site_width x_end
    set width [[$inst getMaster] getWidth]
    set x [expr {$x_origin + int(ceil(($x - $x_origin) / double($site_width))) * $site_width}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach box $::spare_taken {
            lassign $box box_y box_x0 box_x1
            if {$box_y == $y && $x < $box_x1 && $x + $width > $box_x0} {
                set x $box_x1
                set moved 1
            }
        }
    }
    if {$x + $width > $x_end} {
        utl::error FLW 1103 "spare [$inst getName] runs past the end of its row"
    }
    lappend ::spare_taken [list $y $x [expr {$x + $width}]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
    return [expr {$x + $width}]
}


set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
set cells 0
foreach cluster $spare_clusters {
    lassign $cluster x y reason
    set name [format "%s%02d" $prefix $index]
    set x_dbu [expr {[$core xMin] + round(($x - 1.1) * $dbu)}]
    set y_mid [expr {[$core yMin] + round($y * $dbu)}]
    set first_row [expr {[$core yMin] + int(round(($y_mid - [$core yMin]) / double($row_height))) * $row_height - $row_height}]

    # Ties first, then the mix, each on its row, from the cluster's west end.
    set high [odb::dbNet_create $block ${name}_high]
    set low  [odb::dbNet_create $block ${name}_low]
    set next [dict create 0 $x_dbu 1 $x_dbu 2 $x_dbu]
    set cluster_cells {}
    foreach {kind master net} [list tiehi $tie_high $high tielo $tie_low $low] {
        set inst [odb::dbInst_create $block $master ${name}_$kind]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
                [$inst findITerm [$mterm getName]] connect $net
            }
        }
        lappend cluster_cells [list $kind $inst]
    }
    foreach entry $mix {
        lassign $entry kind master count
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master ${name}_${kind}_$copy]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                set pin [$mterm getName]
                if {[$master isSequential] && $pin eq "SE"} {
                    [$inst findITerm $pin] connect $scan_enable
                } else {
                    [$inst findITerm $pin] connect [expr {[tied_high $kind $pin] ? $high : $low}]
                }
            }
            lappend cluster_cells [list $kind $inst]
        }
    }
    foreach entry $cluster_cells {
        lassign $entry kind inst
        set row [expr {[dict exists $row_of $kind] ? [dict get $row_of $kind] : 2}]
        set row_y [expr {$first_row + $row * $row_height}]
        dict set next $row [put_on_row $inst $row_y [dict get $next $row]]
        incr cells
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    utl::info FLW 1104 [format "spare cluster %s at %.2f %.2f um: %d cells (%s)" \
        $name $x $y [llength $cluster_cells] $reason]
    incr index
}
utl::info FLW 1105 "spare cells: $index clusters, $cells cells"
