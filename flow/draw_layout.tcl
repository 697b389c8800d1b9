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

# Cells named in the file LAYOUT_HIGHLIGHT (one name a line), such as the
# cells that an ECO added, are drawn highlighted.
if {[info exists ::env(LAYOUT_HIGHLIGHT)]} {
    set file [open $::env(LAYOUT_HIGHLIGHT)]
    set count 0
    while {[gets $file name] >= 0} {
        if {[string trim $name] eq ""} continue
        select -type Inst -name $name -highlight 0
        incr count
    }
    close $file
    puts "draw_layout: $count cells highlighted"
}
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal [expr {$signals ? "true" : "false"}]] \
    $::env(LAYOUT_PNG)
