# ===========================================================================
# draw_layout.tcl : picture of a placed or routed DEF
# ===========================================================================

foreach lef $::env(LAYOUT_LEF_FILES) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Supply wires hide the cells, so they are left out. A placed layout shows
# instances and pins only, a routed one its signal wires too.
set signals [expr {[info exists ::env(LAYOUT_VIEW)] && $::env(LAYOUT_VIEW) eq "routed"}]
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal [expr {$signals ? "true" : "false"}]] \
    $::env(LAYOUT_PNG)
