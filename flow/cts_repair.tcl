# ===========================================================================
# cts_repair.tcl : SRAM clocks, constraints and repair after the tree
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $::env(PROJECT_DIR)/flow/repair_settings.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Branch balance
# ---------------------------------------------------------------------------
source $::env(PROJECT_DIR)/flow/clock_balance.tcl

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# Each SRAM gets a buffer of its own beside its clock pin, driven by the net
# that feeds the nearest ungated leaf buffer, so it is clocked with the
# registers around it. A copy of the leaf buffer left the SRAM pin 30 ps
# behind the registers, so the buffer is a stronger one.
proc behind_gate {inst} {
    set seen 0
    while {$inst ne "NULL" && $seen < 32} {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        set input_net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input_net [$iterm getNet]
            }
        }
        if {$input_net eq "NULL"} {
            return 0
        }
        set driver [$input_net getFirstOutput]
        set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        incr seen
    }
    return 0
}

set ::leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    set drives_registers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set drives_registers 1
            break
        }
    }
    if {!$drives_registers || [string match ICG* [[$driver_inst getMaster] getName]]} continue
    if {[behind_gate $driver_inst]} continue
    lassign [$driver_inst getLocation] x y
    lappend ::leaves [list $x $y $driver_inst]
}
if {![llength $::leaves]} {
    utl::error FLW 961 "no leaf buffer of the register tree found"
}

proc nearest_leaf {to_x to_y} {
    set nearest ""
    set distance 1e12
    foreach leaf $::leaves {
        lassign $leaf x y leaf_inst
        set d [expr {abs($x - $to_x) + abs($y - $to_y)}]
        if {$d < $distance} {
            set distance $d
            set nearest $leaf_inst
        }
    }
    return $nearest
}

set hung 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] ne "NULL"} continue
    lassign [$clock_pin getAvgXY] -> pin_x pin_y
    set nearest [nearest_leaf $pin_x $pin_y]
    set feed "NULL"
    foreach iterm [$nearest getITerms] {
        if {[$iterm isInputSignal]} {
            set feed [$iterm getNet]
        }
    }

    set name "[$inst getName]_clock"
    set master [[ord::get_db] findMaster $::env(CLOCK_SRAM_BUFFER)]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $feed
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    $clock_pin connect $net

    # Beside the pin face, clear of the macro and its halo.
    set box [$inst getBBox]
    set halo [expr {round(1.5 * $dbu)}]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - $halo - [$master getWidth]}]
    } else {
        set x [expr {[$box xMax] + $halo}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    incr hung
}
utl::info FLW 962 "$hung SRAM clock pins hung on the register tree"

# ---------------------------------------------------------------------------
# Spare flops
# ---------------------------------------------------------------------------
# Each spare flop leaves its ties, takes the clock of the nearest ungated
# leaf and joins a scan chain. Off the clock until now, the spares did not
# steer the tree builder.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match $::env(SPARE_PREFIX)* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend spare_flops $inst
    }
}
set spare_clocked 0
foreach inst $spare_flops {
    set clock_pin [$inst findITerm CLK]
    set tie [$clock_pin getNet]
    if {$tie eq "NULL" || [$tie getSigType] eq "CLOCK"} continue
    lassign [$inst getLocation] flop_x flop_y
    set nearest [nearest_leaf $flop_x $flop_y]
    $tie setDoNotTouch 0
    foreach iterm [$nearest getITerms] {
        if {[$iterm isOutputSignal]} {
            $clock_pin connect [$iterm getNet]
        }
    }
    $tie setDoNotTouch 1
    incr spare_clocked
}
utl::info FLW 1107 "$spare_clocked spare flops clocked from their nearest leaf"

# Chains from their scan inputs, through the buffers that placement repair
# put on them
proc chain_members {net} {
    set members {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend members $inst
                lappend pending [[$inst findITerm QN] getNet]
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $members
}

set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    dict set chains $chain [chain_members [[$block findBTerm "scan_in\[$chain\]"] getNet]]
}

# A spare flop joins a shortest chain, so that lengths still differ by one
# at most, just ahead of that chain's flop nearest to it.
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spare_flops] {
    set shortest [tcl::mathfunc::min {*}[lmap members [dict values $chains] {llength $members}]]
    lassign [$inst getLocation] flop_x flop_y
    set successor ""
    set distance 1e12
    dict for {chain members} $chains {
        if {[llength $members] != $shortest} continue
        foreach member $members {
            lassign [$member getLocation] x y
            set d [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
            if {$d < $distance} {
                set distance $d
                set successor $member
                set successor_chain $chain
            }
        }
    }
    dict lappend chains $successor_chain $inst
    set scan_in [$successor findITerm SI]
    set chain_net [$scan_in getNet]
    set tie [[$inst findITerm SI] getNet]
    $tie setDoNotTouch 0
    [$inst findITerm SI] connect $chain_net
    $tie setDoNotTouch 1
    set link [odb::dbNet_create $block "[$inst getName]_scan_out"]
    [$inst findITerm QN] connect $link
    $scan_in connect $link
}
utl::info FLW 1108 "[llength $spare_flops] spare flops stitched; chain lengths [lmap members [dict values $chains] {llength $members}]"

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, which exists
# only now that the tree is built and balanced.
read_sdc $::env(FLOW_SDC)

# The flow leaves scan_en free, so the shift paths into SI get their hold
# repair here. Sign-off sets it by mode.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Repeaters again after the tree, with a margin under the bus plan's 100 um
# for the moves of legalization.
repair_design -max_wire_length 80
repair_timing_helper
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
