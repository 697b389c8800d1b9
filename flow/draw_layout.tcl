# ===========================================================================
# draw_layout.tcl : picture of a placed DEF
# ===========================================================================

foreach lef $::env(LAYOUT_LEF_FILES) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Supply wires hide the cells, so only instances and pins are drawn.
save_image -width 2400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    $::env(LAYOUT_PNG)
