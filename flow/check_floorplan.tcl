# ===========================================================================
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ===========================================================================

foreach lef $::env(LAYOUT_LEF_FILES) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc verdict {rule ok detail} {
    if {$ok} {
        puts "PASS $rule: $detail"
    } else {
        puts "FAIL $rule: $detail"
        incr ::failures
    }
}

# Settings of the flow, from the lines 'export NAME = VALUE' of its config.mk.
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

proc setting {name} {
    if {![dict exists $::settings $name]} {
        verdict "settings" 0 "$name is not set in $::env(FLOW_CONFIG)"
        return ""
    }
    return [dict get $::settings $name]
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# ---------------------------------------------------------------------------
# Macros: regions, edges, orientation and pin faces
# ---------------------------------------------------------------------------
# Region x ranges from the core's west edge, the edge each macro stands
# against, and the orientations that face its pins the planned way. The
# ranges are those of a core 404 um wide and scale with the core's width.
set plan {
    {fakeram7_64x256 *u_wq*            12  46 south {R0 MX}}
    {fakeram7_256x32 *u_merge*u_mask*  12  46 north {R0 MX}}
    {fakeram_256x128 *u_merge*u_data*  50 104 south {R0 MX MY R180}}
    {fakeram7_128x64 *u_bank0*        108 230 north {R0 MY}}
    {fakeram7_128x64 *u_bank1*        108 230 south {MX R180}}
    {fakeram7_64x256 *u_rq*           240 274 north {MY R180}}
}
set edge_tolerance 0.1
set scale [expr {($core_x1 - $core_x0) / 404.0}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict "macro count" [expr {[llength $macros] == 17}] "[llength $macros] macros"

set macro_area 0.0
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    set orient [$inst getOrient]
    verdict "orientation $name" [expr {$orient in {R0 MX MY R180}}] $orient

    set entry {}
    foreach row $plan {
        if {[lindex $row 0] eq $master && [string match [lindex $row 1] $name]} {
            set entry $row
        }
    }
    if {$entry eq ""} {
        verdict "region $name" 0 "no planned region for $master"
        continue
    }
    lassign $entry -> -> x_low x_high edge facing
    set x_low  [expr {$x_low * $scale}]
    set x_high [expr {$x_high * $scale}]
    set x0 [expr {[um [$box xMin]] - $core_x0}]
    set x1 [expr {[um [$box xMax]] - $core_x0}]
    verdict "region $name" [expr {$x0 >= $x_low - $edge_tolerance && $x1 <= $x_high + $edge_tolerance}] \
        [format "x %.2f to %.2f in %.2f to %.2f" $x0 $x1 $x_low $x_high]
    if {$edge eq "south"} {
        set gap [expr {[um [$box yMin]] - $core_y0}]
    } else {
        set gap [expr {$core_y1 - [um [$box yMax]]}]
    }
    verdict "edge $name" [expr {$gap >= -1e-6 && $gap <= $edge_tolerance}] \
        [format "%.3f um from the %s edge of the core" $gap $edge]
    verdict "pin face $name" [expr {$orient in $facing}] "$orient, planned [join $facing /]"
}

# The two merge macros stand back to back, pins facing away from each other.
set merge_orients {}
foreach inst $macros {
    if {[string match *u_merge*u_data* [$inst getName]]} {
        lappend merge_orients [list [um [[$inst getBBox] xMin]] [$inst getOrient]]
    }
}
set merge_orients [lsort -real -index 0 $merge_orients]
verdict "merge back to back" \
    [expr {[llength $merge_orients] == 2 && [lindex $merge_orients 0 1] in {R0 MX} \
           && [lindex $merge_orients 1 1] in {MY R180}}] $merge_orients

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
# No row and no standard cell may come closer to a macro than the row halo.
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[um [$box xMin]] - $halo_x + 1e-3}] [expr {[um [$box yMin]] - $halo_y + 1e-3}] \
                           [expr {[um [$box xMax]] + $halo_x - 1e-3}] [expr {[um [$box yMax]] + $halo_y - 1e-3}] \
                           [$inst getName]]
}
proc overlaps {box keepout} {
    lassign $box x0 y0 x1 y1
    lassign $keepout k0 l0 k1 l1
    expr {$x0 < $k1 && $x1 > $k0 && $y0 < $l1 && $y1 > $l0}
}

set row_faults 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    foreach keepout $keepouts {
        if {[overlaps $rect $keepout]} {
            incr row_faults
        }
    }
}
verdict "row keep-out" [expr {$row_faults == 0}] "$row_faults rows inside a macro halo of $halo_x by $halo_y um"

# Fill and decap cells of a routed layout count for no utilization.
set cell_faults 0
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    foreach keepout $keepouts {
        if {[overlaps $rect $keepout]} {
            incr cell_faults
        }
    }
}
verdict "cell keep-out" [expr {$cell_faults == 0}] "$cell_faults cells inside a macro halo"

# Each macro's pin face has a placement blockage right in front of it.
set bare_faces {}
foreach inst $macros {
    set box [$inst getBBox]
    set face_x [expr {[$inst getOrient] in {R0 MX} ? [um [$box xMin]] : [um [$box xMax]]}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        set touches [expr {abs([um [$area xMax]] - $face_x) < 1.5 || abs([um [$area xMin]] - $face_x) < 1.5}]
        set beside [expr {[um [$area yMin]] < [um [$box yMax]] && [um [$area yMax]] > [um [$box yMin]]}]
        if {$touches && $beside} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend bare_faces [$inst getName]
    }
}
verdict "pin face blockages" [expr {![llength $bare_faces]}] \
    "[llength [$block getBlockages]] blockages, [llength $bare_faces] pin faces without one [lrange $bare_faces 0 3]"

# ---------------------------------------------------------------------------
# Utilization and taps
# ---------------------------------------------------------------------------
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set limit [setting PLACED_UTILIZATION_MAX]
verdict "utilization" [expr {$utilization <= $limit}] \
    [format "%.1f%% of the core (cells %.0f um2, macros %.1f um2), at most %s%%" $utilization $cell_area $macro_area $limit]
verdict "macro area" [expr {abs($macro_area - 10606.1) < 0.3}] [format "%.2f um2" $macro_area]

set tap_rows {}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        dict set tap_rows [[$inst getBBox] yMin],[expr {[[$inst getBBox] xMin] / 1}] 1
    }
}
set untapped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    foreach key [dict keys $tap_rows "[$box yMin],*"] {
        set x [lindex [split $key ,] 1]
        if {$x >= [$box xMin] && $x < [$box xMax]} {
            set found 1
            break
        }
    }
    if {!$found} {
        incr untapped
    }
}
verdict "taps" [expr {$untapped == 0}] "$untapped of [llength [$block getRows]] rows without a tap"

# ---------------------------------------------------------------------------
# Pins: sides, layers and order
# ---------------------------------------------------------------------------
proc pin_place {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            return [list $x $y [[$box getTechLayer] getName]]
        }
    }
    return {}
}

proc pin_side {x y} {
    set near 0.5
    if {$x < $near} { return west }
    if {$x > $::die_x1 - $near} { return east }
    if {$y > $::die_y1 - $near} { return north }
    if {$y < $near} { return south }
    return inside
}

# Groups of each edge from north to south.
set edges {
    west  {{xbar_in*} {l2_rdata*} {l2_req*} {l2_wdata*}}
    east  {{xbar_out*} {dram_cmd*} {dram_rdata*} {dram_wdata*}}
}
dict for {side groups} $edges {
    set previous_low ""
    set order_ok 1
    foreach pattern $groups {
        set names {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
        set low 1e9
        set high -1e9
        set wrong {}
        foreach name $names {
            lassign [pin_place $name] x y layer
            if {[pin_side $x $y] ne $side || $layer ni {M4 M6}} {
                lappend wrong "$name ([pin_side $x $y] $layer)"
            }
            set low [expr {min($low, $y)}]
            set high [expr {max($high, $y)}]
        }
        verdict "pins $pattern" [expr {[llength $names] > 0 && ![llength $wrong]}] \
            [format "%d pins on the %s edge on M4 or M6, y %.2f to %.2f %s" [llength $names] $side $low $high [lrange $wrong 0 3]]
        if {$previous_low ne "" && $high >= $previous_low} {
            set order_ok 0
        }
        set previous_low $low
    }
    verdict "pin order $side" $order_ok "groups run north to south as [join $groups {, }]"
}

set middle [expr {$die_x1 / 2}]
lassign [pin_place clk] x y layer
verdict "clock pin" [expr {[pin_side $x $y] eq "north" && abs($x - $middle) < 2.0}] \
    [format "clk at x %.2f on the %s edge, middle %.2f" $x [pin_side $x $y] $middle]
set far {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_* $name] && $name ne "rst_n"} continue
    lassign [pin_place $name] x y layer
    if {[pin_side $x $y] ne "north" || abs($x - $middle) > 20.0} {
        lappend far $name
    }
}
verdict "reset and scan pins" [expr {![llength $far]}] "north within 20 um of the middle [lrange $far 0 3]"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# A chain runs from scan_in[i] through SI and QN of each scan flop to
# scan_out[i]. Buffers and inverters that repair put on the way are followed.
# Buffers and inverters of any name (repair also uses clock inverters): cells
# with one input and one output signal pin.
proc single_stage {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[single_stage [$inst getMaster]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
    }
    return $found
}

set chains [setting SCAN_CHAINS]
set lengths {}
set chain_faults {}
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        set next [scan_loads $net]
        set flops [lsearch -all -inline -index 0 $next flop]
        set ports [lsearch -all -inline -index 0 $next port]
        if {[llength $flops] == 1} {
            set inst [lindex $flops 0 1]
            incr length
            set net [[$inst findITerm QN] getNet]
            if {$length > 1000000} break
            continue
        }
        if {[llength $flops] == 0 && [lsearch -exact -index 1 $ports "scan_out\[$chain\]"] >= 0} {
            set end "scan_out\[$chain\]"
        }
        break
    }
    if {$end eq ""} {
        lappend chain_faults "chain $chain does not end at scan_out\[$chain\] after $length flops"
    }
    lappend lengths $length
    incr stitched $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set plain_flops 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
verdict "scan chains" [expr {![llength $chain_faults]}] "$chains chains [lrange $chain_faults 0 2]"
verdict "chain lengths" [expr {[llength $lengths] == $chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    "lengths $lengths"
verdict "every flop in a chain" [expr {$stitched == $scan_flops && $plain_flops == 0}] \
    "$stitched stitched of $scan_flops scan flops, $plain_flops flops without scan"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set top_layer [setting MAX_ROUTING_LAYER]
set bottom_layer [setting MIN_ROUTING_LAYER]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
verdict "signal layers" [expr {$top_layer eq "M7" && [[$tech findLayer $bottom_layer] getRoutingLevel] >= 1}] \
    "$bottom_layer to $top_layer"
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr high_pins
            }
        }
    }
}
set high_wires 0
set paths  [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set shape  [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            if {[[$shape cget -layer] getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
}
verdict "signals below $top_layer" [expr {$high_pins == 0 && $high_wires == 0}] \
    "$high_pins signal pins and $high_wires wire shapes above $top_layer"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$failures} {
    puts "check_floorplan: $failures rules failed"
    exit 1
}
puts "check_floorplan: all rules passed"
