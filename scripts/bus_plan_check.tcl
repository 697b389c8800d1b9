# ===========================================================================
# bus_plan_check.tcl : wide buses of the layout against the bus plan
# ===========================================================================

foreach lef $::env(LAYOUT_LEF_FILES) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set failures 0

proc verdict {rule ok detail} {
    if {$ok} {
        puts "PASS $rule: $detail"
    } else {
        puts "FAIL $rule: $detail"
        incr ::failures
    }
}

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] bus_plan_nets.tcl]

proc required_table {tables header} {
    set records [plan_table $tables $header]
    if {![llength $records]} {
        verdict "plan" 0 "no table with the columns $header in $::env(BUS_PLAN)"
    }
    return $records
}

set tables   [read_tables $::env(BUS_PLAN)]
set stations [required_table $tables {Bus Registers Bits}]
set segments [required_table $tables {Bus From To}]
set routing  [required_table $tables {Bus Width Layers}]
index_registers

# ---------------------------------------------------------------------------
# Design objects
# ---------------------------------------------------------------------------

proc um {value} {
    expr {double($value) / $::dbu}
}

proc place_of {object} {
    if {[string match *dbBTerm $object]} {
        lassign [$object getFirstPinLocation] ok x y
    } else {
        lassign [$object getAvgXY] ok x y
    }
    list [um $x] [um $y]
}

# ---------------------------------------------------------------------------
# Stations
# ---------------------------------------------------------------------------
foreach station $stations {
    set pattern [dict get $station Registers]
    set insts [registers $pattern]
    set bits [dict get $station Bits]
    if {![regexp {^([\d.]+) to ([\d.]+)$} [dict get $station {Window (um)}] -> low high]} {
        verdict "plan" 0 "window of $pattern is not 'A to B'"
        continue
    }
    if {[llength $insts] != $bits} {
        verdict "station $pattern" 0 "[llength $insts] register bits, the plan has $bits"
        continue
    }
    set xs {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [list [expr {([um [$box xMin]] + [um [$box xMax]]) / 2 - $::core_x0}] [plain_name $inst]]
    }
    set xs [lsort -real -index 0 $xs]
    set sum 0.0
    foreach entry $xs {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    lassign [lindex $xs 0] west west_name
    lassign [lindex $xs end] east east_name
    verdict "station $pattern" [expr {$west >= $low && $east <= $high}] \
        [format "%d bits, x %.1f (%s) to %.1f (%s), mean %.1f, window %s to %s" \
             $bits $west $west_name $east $east_name [expr {$sum / $bits}] $low $high]
}

# ---------------------------------------------------------------------------
# Segments
# ---------------------------------------------------------------------------

# Longest distance from the driver of a net to one of its loads.
proc longest_run {net} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver $bterm
        } else {
            lappend loads $bterm
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        return {0.0 {} {}}
    }
    lassign [place_of $driver] x0 y0
    set best {0.0 {} {}}
    foreach load $loads {
        lassign [place_of $load] x1 y1
        set run [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$run > [lindex $best 0]} {
            set best [list $run $driver $load]
        }
    }
    return $best
}

proc pin_name {object} {
    if {[string match *dbBTerm $object]} {
        return [$object getName]
    }
    return "[plain_name [$object getInst]]/[[$object getMTerm] getName]"
}

# Routed length of a net on each layer, and its longest straight piece on
# each layer, from the wire's path points.
proc wire_layers {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set previous {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {[llength $previous]} {
                set layer [[$decoder getLayer] getName]
                set piece [um [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]]
                set sum [expr {[dict exists $lengths "$layer length"] ? [dict get $lengths "$layer length"] : 0.0}]
                dict set lengths "$layer length" [expr {$sum + $piece}]
                if {![dict exists $lengths "$layer piece"] || $piece > [dict get $lengths "$layer piece"]} {
                    dict set lengths "$layer piece" $piece
                }
            }
            set previous $point
        }
    }
    return $lengths
}

set bus_rules {}
foreach bus $routing {
    dict set bus_rules [dict get $bus Bus] $bus
}

set bus_nets {}
foreach segment $segments {
    set bus [dict get $segment Bus]
    set from [dict get $segment From]
    set to [dict get $segment To]
    if {![dict exists $bus_rules $bus]} {
        verdict "plan" 0 "bus $bus has no routing row"
        continue
    }
    set spacing [dict get $bus_rules $bus {Repeater spacing (um)}]
    set nets [segment_nets $from $to]
    if {![llength $nets]} {
        verdict "run $bus $from to $to" 0 "no path through logic alone"
        continue
    }
    set worst {0.0 {} {}}
    foreach net $nets {
        set run [longest_run $net]
        if {[lindex $run 0] > [lindex $worst 0]} {
            set worst $run
        }
        dict set bus_nets $bus [$net getId] $net
    }
    lassign $worst length driver load
    set detail [format "%d nets, longest unbuffered run %.1f um" [llength $nets] $length]
    if {$driver ne ""} {
        append detail " from [pin_name $driver] to [pin_name $load]"
    }
    verdict "run $bus $from to $to" [expr {$length <= $spacing}] "$detail, at most $spacing"
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
dict for {bus rule} $bus_rules {
    set allowed [layer_list [dict get $rule Layers]]
    set access [dict get $rule {Pin access (um)}]
    set totals {}
    set long_pieces 0
    set worst_piece {0.0 {} {}}
    if {![dict exists $bus_nets $bus]} {
        verdict "layers $bus" 0 "no nets found for the bus"
        continue
    }
    dict for {id net} [dict get $bus_nets $bus] {
        dict for {key value} [wire_layers $net] {
            lassign $key layer kind
            if {$kind eq "length"} {
                set sum [expr {[dict exists $totals $layer] ? [dict get $totals $layer] : 0.0}]
                dict set totals $layer [expr {$sum + $value}]
            } elseif {$layer ni $allowed && $value > $access} {
                incr long_pieces
                if {$value > [lindex $worst_piece 0]} {
                    set worst_piece [list $value $layer [plain_name $net]]
                }
            }
        }
    }
    if {![dict size $totals]} {
        verdict "layers $bus" 0 "no routed wires on the bus nets"
        continue
    }
    set total 0.0
    dict for {layer length} $totals {
        set total [expr {$total + $length}]
    }
    set shares {}
    foreach layer [lsort [dict keys $totals]] {
        lappend shares [format "%s %.0f%%" $layer [expr {100.0 * [dict get $totals $layer] / $total}]]
    }
    set detail [format "%.0f um routed, %s" $total [join $shares ", "]]
    if {$long_pieces} {
        append detail [format ", %d pieces outside %s longer than %s um, longest %.1f um on %s (%s)" \
                           $long_pieces [join $allowed /] $access {*}$worst_piece]
    }
    verdict "layers $bus" [expr {$long_pieces == 0}] $detail
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$failures} {
    puts "bus_plan_check: $failures rules failed"
    exit 1
}
puts "bus_plan_check: all rules passed"
