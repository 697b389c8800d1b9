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

set leaves {}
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
    lappend leaves [list $x $y $driver_inst]
}
if {![llength $leaves]} {
    utl::error FLW 961 "no leaf buffer of the register tree found"
}

set hung 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] ne "NULL"} continue
    lassign [$clock_pin getAvgXY] -> pin_x pin_y

    set nearest ""
    set distance 1e12
    foreach leaf $leaves {
        lassign $leaf x y leaf_inst
        set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$d < $distance} {
            set distance $d
            set nearest $leaf_inst
        }
    }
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
