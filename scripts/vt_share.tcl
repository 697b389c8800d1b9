# ===========================================================================
# vt_share.tcl : threshold voltage mix of the standard cells
# ===========================================================================

foreach lef $::env(LAYOUT_LEF_FILES) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set limit $::env(SLVT_SHARE_MAX)

# Taps, fill and decap cells switch nothing and are counted apart.
set counts {SL 0 L 0 R 0}
set physical 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        lappend unknown [$master getName]
        continue
    }
    dict incr counts $flavour
}

set cells [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if {[llength $unknown] || $cells == 0} {
    puts "FAIL threshold voltage: $cells cells, [llength $unknown] of no known flavour [lrange [lsort -unique $unknown] 0 4]"
    exit 1
}

set share {}
foreach flavour {SL L R} {
    dict set share $flavour [expr {100.0 * [dict get $counts $flavour] / $cells}]
}
puts [format "cells: %d logic cells, %d taps, fill and decap cells" $cells $physical]
puts [format "cells: LVT %d (%.1f%%), RVT %d (%.1f%%), SLVT %d (%.1f%%)" \
          [dict get $counts L] [dict get $share L] [dict get $counts R] [dict get $share R] \
          [dict get $counts SL] [dict get $share SL]]

if {[dict get $share SL] > $limit} {
    puts [format "FAIL SLVT share: %.1f%% of the logic cells, at most %s%%" [dict get $share SL] $limit]
    exit 1
}
puts [format "PASS SLVT share: %.1f%% of the logic cells, at most %s%%" [dict get $share SL] $limit]
