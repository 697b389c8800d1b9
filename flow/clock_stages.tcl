# ===========================================================================
# clock_stages.tcl : stage table of chosen clock branches
# ===========================================================================
# One corner a session, on a layout and its extracted parasitics, or on
# estimated wires before routing. Each row is
# one stage from the clk port down to a sink: the driving cell, its delay, the
# wire to the next stage and the distance it spans. Sinks are the latest
# register, the register at the median arrival and any named in CLOCK_SINKS.

foreach name {LAYOUT_DEF LAYOUT_LEF_FILES CLOCK_LIB_FILES CLOCK_SDC CLOCK_STAGES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}

foreach lef $::env(LAYOUT_LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc pin_location {pin at_port} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {$at_port} {
        set bterm [$block findBTerm [get_full_name $pin]]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set gate 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set gate 1
        }
    }
    if {$gate} continue
    set time [late_arrival $pin]
    if {$time ne ""} {
        lappend arrivals [list [get_full_name $pin] $time]
    }
}
set arrivals [lsort -real -index 1 $arrivals]
set sinks [list latest [lindex $arrivals end 0] median [lindex $arrivals [expr {[llength $arrivals] / 2}] 0]]

# The latest register behind each named clock gate.
proc gate_registers {inst_name} {
    set found {}
    set pending [list [[[[ord::get_db_block] findInst $inst_name] findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}
if {[info exists ::env(CLOCK_GATES)]} {
    foreach gate [split $::env(CLOCK_GATES)] {
        set best ""
        set best_time -1
        foreach name [gate_registers $gate] {
            set time [late_arrival [get_pins $name]]
            if {$time ne "" && $time > $best_time} {
                set best $name
                set best_time $time
            }
        }
        lappend sinks gate $best
    }
}
if {[info exists ::env(CLOCK_SINKS)]} {
    foreach name $::env(CLOCK_SINKS) {
        lappend sinks named $name
    }
}

# ---------------------------------------------------------------------------
# Stage tables
# ---------------------------------------------------------------------------
set out [open $::env(CLOCK_STAGES) w]
foreach {label sink_name} $sinks {
    set pin [get_pins $sink_name]
    set rows {}
    while {1} {
        set load_time [late_arrival $pin]
        set driver ""
        set at_port 0
        foreach candidate [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set driver $candidate
        }
        if {$driver eq ""} {
            set driver [lindex [get_ports -of_objects [get_nets -of_objects $pin]] 0]
            set at_port 1
        }
        set driver_time [late_arrival $driver]
        lassign [pin_location $driver $at_port] x0 y0
        lassign [pin_location $pin 0] x1 y1
        set fanout [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
        if {$at_port} {
            lappend rows [list [get_full_name $driver] port 0.0 $driver_time [expr {$load_time - $driver_time}] \
                [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $fanout $x0 $y0]
            break
        }
        set inst [$driver instance]
        set input ""
        foreach candidate [get_pins -of_objects $inst -filter "direction == input"] {
            if {[sta::is_clock $candidate]} {
                set input $candidate
            }
        }
        set input_time [late_arrival $input]
        lappend rows [list [get_full_name $inst] [get_property $inst ref_name] \
            [expr {$driver_time - $input_time}] $driver_time [expr {$load_time - $driver_time}] \
            [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $fanout $x0 $y0]
        set pin $input
    }
    puts $out "$label sink $sink_name at [format %.1f [late_arrival [get_pins $sink_name]]] ps"
    puts $out [format "  %-44s %-22s %7s %7s %7s %8s %6s %14s" stage cell cell_ps out_ps wire_ps span_um fanout at_um]
    foreach row [lreverse $rows] {
        lassign $row name cell cell_delay out_time wire_delay span fanout x y
        puts $out [format "  %-44s %-22s %7.1f %7.1f %7.1f %8.1f %6d %14s" $name $cell $cell_delay $out_time \
            $wire_delay $span $fanout [format "%.1f,%.1f" $x $y]]
    }
    puts $out ""
}
close $out
puts "clock stages written to $::env(CLOCK_STAGES)"
