# ===========================================================================
# pins.tcl : port placement on the west, east and north edges
# ===========================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_width  [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# Ports of one group, valid and credit bits ahead of the bus, bus bits by index.
proc port_group {pattern} {
    set singles {}
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        if {[regexp {\[(\d+)\]$} $name -> index]} {
            lappend bits [list $index $name]
        } else {
            lappend singles $name
        }
    }
    set ordered [lsort $singles]
    foreach bit [lsort -integer -index 0 $bits] {
        lappend ordered [lindex $bit 1]
    }
    return $ordered
}

# Each group gets a stretch of its edge in proportion to its pin count, listed
# north to south.
proc place_edge_groups {edge patterns edge_length corner} {
    set groups {}
    set total 0
    foreach pattern $patterns {
        set names [port_group $pattern]
        if {![llength $names]} {
            utl::error FLW 901 "no port matches $pattern"
        }
        lappend groups $names
        incr total [llength $names]
    }
    set usable [expr {$edge_length - 2 * $corner}]
    set top [expr {$edge_length - $corner}]
    foreach names $groups {
        set span [expr {$usable * [llength $names] / $total}]
        set bottom [expr {$top - $span}]
        set_io_pin_constraint -pin_names $names -group -order \
            -region [format "%s:%.3f-%.3f" $edge $bottom $top]
        set top $bottom
    }
}

# ---------------------------------------------------------------------------
# West edge: L2 slice and crossbar input
# ---------------------------------------------------------------------------
set corner_keepout 1.0
place_edge_groups left {xbar_in* l2_rdata* l2_req* l2_wdata*} $die_height $corner_keepout

# ---------------------------------------------------------------------------
# East edge: DRAM controller and crossbar output
# ---------------------------------------------------------------------------
place_edge_groups right {xbar_out* dram_cmd* dram_rdata* dram_wdata*} $die_height $corner_keepout

# ---------------------------------------------------------------------------
# North edge: clock in the middle, reset and scan beside it
# ---------------------------------------------------------------------------
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer M7 -location [list $middle $die_height] -force_to_die_boundary

set west_test [concat [port_group scan_in*] [list scan_en]]
set east_test [concat [list rst_n] [port_group scan_out*]]
set_io_pin_constraint -pin_names $west_test -group -order \
    -region [format "top:%.3f-%.3f" [expr {$middle - 8}] [expr {$middle - 1}]]
set_io_pin_constraint -pin_names $east_test -group -order \
    -region [format "top:%.3f-%.3f" [expr {$middle + 1}] [expr {$middle + 8}]]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance $corner_keepout
