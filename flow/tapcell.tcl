# ===========================================================================
# tapcell.tcl : row cutting, well taps and end caps
# ===========================================================================

tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# ---------------------------------------------------------------------------
# Taps in short rows
# ---------------------------------------------------------------------------
# OpenROAD's tap placer can leave row pieces under about 14 um beside a macro
# without a tap, such as the pin channels between the bank macros. Any row
# that has none gets one in its middle, so no cell there is further than 7 um
# from it.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]

set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
}

set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set covered 0
    if {[dict exists $taps $y]} {
        foreach x [dict get $taps $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set covered 1
                break
            }
        }
    }
    if {$covered} continue

    set site_width [[$row getSite] getWidth]
    set sites [expr {([$box xMax] - [$box xMin] - $tap_width) / $site_width}]
    if {$sites < 0} continue
    set x [expr {[$box xMin] + ($sites / 2) * $site_width}]
    set inst [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr added
}
utl::info FLW 921 "added $added taps in rows without one"
