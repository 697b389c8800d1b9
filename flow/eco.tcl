# ===========================================================================
# eco.tcl : timing repair on the routed and filled database
# ===========================================================================
# Reads a finished layout and writes the filled database of the round, which
# the final report and the GDS then take up. A clock plan and a list of hold
# misses, and a port register trim, all measured in OpenROAD on the
# extracted layout, are applied first where the round has them. With neither and nothing to repair the
# database is written as it was read.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_source.odb 6_0_eco_source.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/repair_settings.tcl

source $::env(PROJECT_DIR)/flow/clock_branches.tcl
set block [ord::get_db_block]

set clock_plan {}
if {[info exists ::env(CLOCK_PLAN)] && $::env(CLOCK_PLAN) ne ""} {
    source $::env(CLOCK_PLAN)
}
set hold_pins {}
if {[info exists ::env(HOLD_LIST)] && $::env(HOLD_LIST) ne ""} {
    source $::env(HOLD_LIST)
}
set port_trim {}
set port_hoist {}
if {[info exists ::env(PORT_TRIM)] && $::env(PORT_TRIM) ne ""} {
    source $::env(PORT_TRIM)
}

# The repairs are timed on the parasitics that the clock plan extracted, the
# way sign-off extracts them, since the router's own extraction puts long nets
# far slower. Rerouted nets are estimated, and the final report extracts the
# finished layout anew.
proc read_parasitics {} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
}

proc violations {} {
    list [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
         [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

# ---------------------------------------------------------------------------
# Misses on extracted wires
# ---------------------------------------------------------------------------
read_parasitics
lassign [violations] setup_ends hold_ends slew_pins cap_pins
report_worst_slack -max
report_worst_slack -min
utl::info FLW 981 "before the eco: $setup_ends setup, $hold_ends hold, $slew_pins slew and $cap_pins capacitance misses"

utl::info FLW 985 "clock plan: [dict size $clock_plan] branches to change, [llength $hold_pins] listed hold misses"
utl::info FLW 1011 "port trim: [dict size $port_trim] clock drivers to resize, [dict size $port_hoist] to hand their port registers up"

if {$setup_ends + $hold_ends + $slew_pins + $cap_pins + [dict size $clock_plan] + [llength $hold_pins]
        + [dict size $port_trim] + [dict size $port_hoist] == 0} {
    utl::info FLW 982 "nothing to repair, the layout stays as it is"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Every cell and the pins of every net are recorded as they stand, so that
# new, resized and moved cells and rewired nets are found after the repair.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lsort $pins
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set wiring {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set wiring [$net getName] [net_pins $net]
    }
}

remove_fillers
source $::env(PROJECT_DIR)/flow/bus_layers.tcl
global_route -start_incremental

# Clock plan: delay buffers added at or taken from each branch input.
proc remove_delay {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

set added 0
set removed 0
dict for {name change} $clock_plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 986 "the clock plan names $name, which the layout lacks"
    }
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {$change > 0} {
        for {set step 0} {$step < $change} {incr step} {
            insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) \
                -load_pins [sta::find_pin "$name/$input"] \
                -buffer_name clock_delay -net_name clock_delay_net
            incr added
        }
    } else {
        foreach buffer [lrange [delay_chain $name $input] 0 [expr {-$change - 1}]] {
            remove_delay $buffer
            incr removed
        }
    }
}
utl::info FLW 987 "clock plan applied: $added delay buffers added, $removed removed"

# Port trim: clock drivers of port registers resized.
# A second pass may take a driver back to the size it had.
set resized 0
dict for {name master} $port_trim {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1012 "the port trim names $name, which the layout lacks"
    }
    if {[[$inst getMaster] getName] eq $master} {
        utl::info FLW 1013 "the port trim leaves $name at its size $master"
        continue
    }
    replace_cell [get_cells $name] $master
    incr resized
}
# Port registers handed up from a leaf buffer to the net that feeds it.
set hoisted 0
dict for {name pins} $port_hoist {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
        utl::error FLW 1015 "the port trim hands up the registers of $name, which is no buffer of the layout"
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach pin $pins {
        set sta_pin [get_pins -quiet $pin]
        if {[llength $sta_pin] != 1} {
            utl::error FLW 1016 "the port trim names clock pin $pin, which the layout lacks"
        }
        set iterm [sta::sta_to_db_pin $sta_pin]
        if {[$iterm getNet] ne $output_net} {
            utl::error FLW 1017 "clock pin $pin is not on the output of $name"
        }
        $iterm disconnect
        $iterm connect $input_net
        incr hoisted
    }
}
if {$resized + $hoisted} {
    utl::info FLW 1014 "port trim applied: $resized clock drivers resized, $hoisted port registers handed up"
}

# Hold misses that sign-off's timer finds and this one does not get a buffer
# ahead of the endpoint.
foreach pin $hold_pins {
    insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins [sta::find_pin $pin] \
        -buffer_name hold_fix -net_name hold_fix_net
}

set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN)  $::env(ECO_HOLD_MARGIN)
set ::env(SLEW_MARGIN)        $::env(ECO_SLEW_MARGIN)
set ::env(CAP_MARGIN)         $::env(ECO_CAP_MARGIN)
repair_design_helper
repair_timing_helper
source $::env(PROJECT_DIR)/flow/bus_repeaters.tcl
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning

# Cells that the repair left alone are held in place while the new and
# resized ones are legalized around them.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Touched nets
# ---------------------------------------------------------------------------
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched $name]} continue
    if {![dict exists $wiring $name] || [dict get $wiring $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 983 "[dict size $touched] nets rerouted"

global_route -end_incremental

# ---------------------------------------------------------------------------
# Detailed route and fill
# ---------------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

lassign [violations] setup_ends hold_ends slew_pins cap_pins
report_worst_slack -max
report_worst_slack -min
utl::info FLW 984 "after the eco: $setup_ends setup, $hold_ends hold, $slew_pins slew and $cap_pins capacitance misses"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
