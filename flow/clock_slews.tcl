# ===========================================================================
# clock_slews.tcl : worst clock-pin slews and their leaf nets
# ===========================================================================
# One corner a session. With CLOCK_SPEF the slews are extracted ones; the
# table also gives, for the same pins, the slew on the tree builder's own wire
# model (M5 clock wires, placement estimate) on the same layout.

foreach name {LAYOUT_DEF LAYOUT_LEF_FILES CLOCK_LIB_FILES CLOCK_SDC CLOCK_SPEF CLOCK_SLEWS PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set count [expr {[info exists ::env(CLOCK_SLEW_COUNT)] ? $::env(CLOCK_SLEW_COUNT) : 5}]

foreach lef $::env(LAYOUT_LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Half perimeter of the box around the net's pins, in um
proc net_span {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [expr {($x1 - $x0 + $y1 - $y0) / double($dbu)}]
}

# ---------------------------------------------------------------------------
# Extracted slews
# ---------------------------------------------------------------------------
read_spef $::env(CLOCK_SPEF)
set sinks {}
foreach pin [all_registers -clock_pins] {
    lappend sinks [list $pin [pin_slew $pin]]
}
set sinks [lrange [lsort -real -decreasing -index 1 $sinks] 0 [expr {$count - 1}]]

set rows {}
foreach sink $sinks {
    lassign $sink pin slew
    set net    [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    set driver [$db_net getFirstOutput]
    set driver_inst [$driver getInst]
    set fanout 0
    foreach iterm [$db_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr fanout
        }
    }
    set driver_pin [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]]
    set input_slew 0.0
    foreach input [get_pins -of_objects [get_cells [$driver_inst getName]] -filter "direction == input"] {
        set input_slew [expr {max($input_slew, [pin_slew $input])}]
    }
    lassign [$driver_inst getLocation] driver_x driver_y
    set sink_box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set distance [expr {(abs([$sink_box xMin] - $driver_x) + abs([$sink_box yMin] - $driver_y)) / double($dbu)}]
    lappend rows [dict create pin [get_full_name $pin] slew $slew net [$db_net getName] \
        driver [$driver_inst getName] cell [[$driver_inst getMaster] getName] fanout $fanout \
        span [net_span $db_net] distance $distance driver_slew [pin_slew $driver_pin] input_slew $input_slew]
}

# ---------------------------------------------------------------------------
# Builder's model on the same layout
# ---------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set out [open $::env(CLOCK_SLEWS) w]
puts $out [format "%-40s %8s %8s %-32s %-22s %6s %8s %8s %8s %8s" \
    pin extracted model driver cell fanout span_um reach_um drv_out drv_in]
foreach row $rows {
    set model [pin_slew [get_pins [dict get $row pin]]]
    puts $out [format "%-40s %8.1f %8.1f %-32s %-22s %6d %8.1f %8.1f %8.1f %8.1f" \
        [dict get $row pin] [dict get $row slew] $model [dict get $row driver] [dict get $row cell] \
        [dict get $row fanout] [dict get $row span] [dict get $row distance] \
        [dict get $row driver_slew] [dict get $row input_slew]]
}
close $out
puts "clock slews written to $::env(CLOCK_SLEWS)"
