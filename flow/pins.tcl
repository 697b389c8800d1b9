# ===========================================================================
# pins.tcl : port placement on the west, east and north edges
# ===========================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Locked places
# ---------------------------------------------------------------------------
# The pin placement is locked since release 1.1, and its table is
# flow/pin_places.txt: the west and east groups in order (valid and credit
# bits ahead of each bus, bus bits by index) on M4, the clock on M7 in the
# middle of the north edge, and scan and reset beside it on M5. Every pin
# is put at its place in the table. Release 1.1 let the pin placer choose
# within each group's stretch of the edge, but its choice follows the cell
# placement, and with the spare cells of release 1.4 it moved 578 pins of
# the west and east edges by up to 0.288 um. A port missing from the table,
# or a table row without a port, stops the flow.
set shape_sizes {M4 {0.084 0.024} M5 {0.024 0.084} M7 {0.032 0.070}}
set table [open $::env(PROJECT_DIR)/flow/pin_places.txt]
set placed {}
while {[gets $table line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 6} {
        utl::error FLW 1131 "pin_places.txt: cannot read the line: $line"
    }
    lassign $line name direction edge layer x y
    if {[$block findBTerm $name] eq "NULL"} {
        utl::error FLW 1132 "pin_places.txt names $name, which is no port of the block"
    }
    if {![dict exists $shape_sizes $layer]} {
        utl::error FLW 1133 "pin_places.txt puts $name on $layer, which has no pin shape size here"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [dict get $shape_sizes $layer] \
        -force_to_die_boundary
    dict set placed $name 1
}
close $table
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} {
        utl::error FLW 1134 "port [$bterm getName] has no place in pin_places.txt"
    }
}
utl::info FLW 1135 "[dict size $placed] pins placed at their locked places"
