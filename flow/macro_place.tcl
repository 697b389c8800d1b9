# ===========================================================================
# macro_place.tcl : SRAM placement in the regions of the floorplan
# ===========================================================================
# x counts from the west edge of the core. Every fakeram has its pins on the
# west edge of its R0 view, so R0 and MX face the pins west, MY and R180 east.
# The region edges below are those of a core 404 um wide and scale with the
# width of the core, while each macro stays against its edge.

set block [ord::get_db_block]
set ::dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set ::core_x0 [expr {double([$core xMin]) / $::dbu}]
set ::core_y0 [expr {double([$core yMin]) / $::dbu}]
set ::core_y1 [expr {double([$core yMax]) / $::dbu}]
set ::scale   [expr {double([$core xMax] - [$core xMin]) / $::dbu / 404.0}]

# The one macro of this master whose name matches the pattern.
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 911 "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# A plan x position on the core as built, on the placement site grid.
proc plan_x {x} {
    set site 0.054
    expr {round($x * $::scale / $site) * $site}
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# Places a macro by its lower-left corner, x from the core's west edge, against
# the south or north edge of the core. The placer puts the pins on M4 tracks,
# which can push a macro just past the core edge; it then steps one M4 pitch
# back inside.
proc place_against {inst x edge orientation} {
    lassign [macro_size $inst] width height
    set y [expr {$edge eq "south" ? $::core_y0 : $::core_y1 - $height}]
    set name [$inst getName]
    place_macro -macro_name $name -location [list [expr {$::core_x0 + $x}] $y] -orientation $orientation

    set box [$inst getBBox]
    set low  [expr {double([$box yMin]) / $::dbu}]
    set high [expr {double([$box yMax]) / $::dbu}]
    set step 0.048
    if {$low < $::core_y0 - 1e-6 || $high > $::core_y1 + 1e-6} {
        set shift [expr {$low < $::core_y0 - 1e-6 ? $step : -$step}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -exact -orientation $orientation \
            -location [list [expr {double([$box xMin]) / $::dbu}] [expr {$low + $shift}]]
    }
    $inst setPlacementStatus FIRM
}

# Soft blockage in front of a pin face. Global placement leaves it empty, so
# the hold and repair buffers on the macro pins find room there later. A hard
# or partial blockage would also cover the row end caps, which legalization
# then rejects.
proc pin_face_blockage {x0 x1 y0 y1} {
    create_blockage -region [list [expr {$::core_x0 + $x0}] $y0 [expr {$::core_x0 + $x1}] $y1] -soft
}

set face_depth 4.0

# ---------------------------------------------------------------------------
# 12 to 46 um: write queue (south) and merge mask (north), pins west
# ---------------------------------------------------------------------------
set queue_x [plan_x 12.0]
set write_queue [find_macro fakeram7_64x256 *u_wq*]
set merge_mask  [find_macro fakeram7_256x32 *u_merge*u_mask*]
place_against $write_queue $queue_x south R0
place_against $merge_mask  $queue_x north R0

lassign [macro_size $write_queue] width height
pin_face_blockage [expr {$queue_x - $face_depth}] $queue_x $::core_y0 [expr {$::core_y0 + $height}]
lassign [macro_size $merge_mask] width height
pin_face_blockage [expr {$queue_x - $face_depth}] $queue_x [expr {$::core_y1 - $height}] $::core_y1

# ---------------------------------------------------------------------------
# 50 to 104 um: merge data, back to back against the south edge
# ---------------------------------------------------------------------------
set merge_low  [find_macro fakeram_256x128 *u_merge*u_data_lo*]
set merge_high [find_macro fakeram_256x128 *u_merge*u_data_hi*]
lassign [macro_size $merge_low] width height
set merge_middle [plan_x 77.0]
place_against $merge_low  [expr {$merge_middle - $width}] south R0
place_against $merge_high $merge_middle south MY

pin_face_blockage [expr {$merge_middle - $width - $face_depth}] [expr {$merge_middle - $width}] \
    $::core_y0 [expr {$::core_y0 + $height}]
pin_face_blockage [expr {$merge_middle + $width}] [expr {$merge_middle + $width + $face_depth}] \
    $::core_y0 [expr {$::core_y0 + $height}]

# ---------------------------------------------------------------------------
# 108 to 230 um: metadata banks, three pairs each around a pin channel
# ---------------------------------------------------------------------------
# Bank 0 lines the north edge and bank 1 the south edge. In each pair the
# western macro faces east and the eastern one west, and pairs stand back to
# back.
set bank_x0 [plan_x 108.0]
set bank_x1 [plan_x 230.0]
set pairs {{u_state0 u_state1} {u_tag0 u_tag1} {u_state2 u_state3}}
set sample [find_macro fakeram7_128x64 *u_bank0*u_tag0*]
lassign [macro_size $sample] width height
set site 0.054
set channel [expr {floor(($bank_x1 - $bank_x0 - 6 * $width) / 3 / $site) * $site}]

foreach bank {0 1} edge {north south} east_facing {MY R180} west_facing {R0 MX} {
    set x $bank_x0
    foreach pair $pairs {
        lassign $pair west_name east_name
        set west_macro [find_macro fakeram7_128x64 *u_bank${bank}*${west_name}*]
        set east_macro [find_macro fakeram7_128x64 *u_bank${bank}*${east_name}*]
        place_against $west_macro $x $edge $east_facing
        place_against $east_macro [expr {$x + $width + $channel}] $edge $west_facing

        set y0 [expr {$edge eq "south" ? $::core_y0 : $::core_y1 - $height}]
        pin_face_blockage [expr {$x + $width}] [expr {$x + $width + $channel}] $y0 [expr {$y0 + $height}]
        set x [expr {$x + 2 * $width + $channel}]
    }
}

# ---------------------------------------------------------------------------
# 240 to 274 um: read queue against the north edge, pins east
# ---------------------------------------------------------------------------
set read_queue [find_macro fakeram7_64x256 *u_rq*]
lassign [macro_size $read_queue] width height
set queue_x [plan_x 240.0]
place_against $read_queue $queue_x north MY
pin_face_blockage [expr {$queue_x + $width}] [expr {$queue_x + $width + $face_depth}] \
    [expr {$::core_y1 - $height}] $::core_y1
