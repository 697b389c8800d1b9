# ===========================================================================
# views_lef.tcl : abstract LEF of the final layout
# ===========================================================================

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {VIEWS_ODB VIEWS_LEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file readable $::env(VIEWS_ODB)]} {
    fail "cannot read $::env(VIEWS_ODB)"
}

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set tech  [[ord::get_db] getTech]

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
set written $::env(VIEWS_LEF).written
write_abstract_lef -bloat_occupied_layers $written

# ---------------------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------------------
# M1 to M7 are closed over the whole outline, because the routing leaves no
# track free for the top. Above them the block holds only the supply grid.
# The M8 straps are obstructions, so that the top can route M8 between them,
# and the M9 straps are the supply pins themselves.
set outline [format "%s %s %s %s" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set obstructions {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend obstructions "    LAYER $layer ;" "      RECT  $outline ;"
}

set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {![llength $straps]} {
    fail "the layout has no M8 straps"
}
set straps [lsort -unique $straps]
lappend obstructions "    LAYER M8 ;"
foreach box [lsort -integer -index 1 [lsort -integer -index 0 $straps]] {
    lassign $box x1 y1 x2 y2
    lappend obstructions "      RECT  [um $x1] [um $y1] [um $x2] [um $y2] ;"
}

# ---------------------------------------------------------------------------
# View
# ---------------------------------------------------------------------------
# The writer's own header line and its obstructions are dropped, and the
# obstructions above take their place. Implant layers carry no routing and
# stay out of the view.
set source [open $written r]
set lines [split [read $source] "\n"]
close $source

set out [open $::env(VIEWS_LEF) w]
puts $out "# [$block getName] abstract, written from the final layout by scripts/views_lef.tcl"
puts $out "# Signal pins as placed and supply pins on the M9 straps. M1 to M7 are closed, and the M8 straps are obstructions."
set in_obstructions 0
set replaced 0
foreach line $lines {
    if {[string match "#*" $line]} continue
    if {$line eq "  OBS"} {
        set in_obstructions 1
        continue
    }
    if {$in_obstructions} {
        if {$line eq "  END"} {
            set in_obstructions 0
            puts $out "  OBS"
            puts $out [join $obstructions "\n"]
            puts $out "  END"
            incr replaced
        }
        continue
    }
    if {$line eq "END [$block getName]" && !$replaced} {
        puts $out "  OBS"
        puts $out [join $obstructions "\n"]
        puts $out "  END"
        incr replaced
    }
    puts $out $line
}
close $out
file delete $written

if {$replaced != 1} {
    fail "the abstract had $replaced obstruction sections, one expected"
}
puts "lef: [llength [$block getBTerms]] pins, M1 to M7 closed, [llength $straps] M8 straps"
