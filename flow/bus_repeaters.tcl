# ===========================================================================
# bus_repeaters.tcl : repeaters on bus nets past the plan's spacing
# ===========================================================================
# Timing repair rebuffers bus nets past the bus plan's repeater spacing of
# 100 um, and repair_design -max_wire_length buffered every long net of the
# block with its weakest buffer, which cost 170 ps. Only the bus nets whose
# run from the driver to the farthest load passes the limit get a repeater
# here, halfway to the loads beyond half the run, until every run is within
# the limit. The limit leaves room for legalization. The plan's BUFx4 RVT
# repeater cost a path 30 ps where it went in after repair, so the repeater
# here is a stronger LVT buffer. The caller repairs setup again without
# buffering, which would lengthen runs anew.

source $::env(PROJECT_DIR)/scripts/bus_plan_nets.tcl

set bus_repeater_limit 90.0
set bus_repeater_cell  BUFx6f_ASAP7_75t_L

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set tables [read_tables $::env(BUS_PLAN)]
set segments [plan_table $tables {Bus From To}]
if {![llength $segments]} {
    utl::error FLW 993 "no segment table in $::env(BUS_PLAN)"
}
index_registers

set pending {}
foreach segment $segments {
    foreach net [segment_nets [dict get $segment From] [dict get $segment To]] {
        dict set pending [$net getName] $net
    }
}

set added 0
for {set round 0} {$round < 3 && [dict size $pending]} {incr round} {
    set next {}
    dict for {name net} $pending {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {[$iterm isOutputSignal]} {
                set driver [list $x $y]
            } elseif {[$iterm isInputSignal]} {
                lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
            }
        }
        if {$driver eq "" || [llength [$net getBTerms]] || ![llength $loads]} continue
        lassign $driver x0 y0
        set run 0.0
        foreach load $loads {
            set run [expr {max($run, (abs([lindex $load 1] - $x0) + abs([lindex $load 2] - $y0)) / double($dbu))}]
        }
        if {$run <= $bus_repeater_limit} continue

        set far {}
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            lassign $load pin x y
            if {(abs($x - $x0) + abs($y - $y0)) / double($dbu) > $run / 2} {
                lappend far [sta::find_pin $pin]
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        set x [expr {($x0 + $sum_x / [llength $far]) / 2.0 / $dbu}]
        set y [expr {($y0 + $sum_y / [llength $far]) / 2.0 / $dbu}]
        set buffer [insert_buffer -buffer_cell $bus_repeater_cell -load_pins $far -location [list $x $y] \
            -buffer_name bus_repeater -net_name bus_repeater_net]
        incr added
        foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                dict set next [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    set pending $next
}
utl::info FLW 994 "$added repeaters on bus nets longer than $bus_repeater_limit um"
