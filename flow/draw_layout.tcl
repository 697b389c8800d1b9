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
# cells that an ECO added, are drawn highlighted over the macros, without
# wires and other cells. Highlights are drawn only by the window, which runs
# here without a screen.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
                 -display_option [list Nets/Signal [expr {$signals ? "true" : "false"}]]]
if {[info exists ::env(LAYOUT_HIGHLIGHT)]} {
    set names {}
    set file [open $::env(LAYOUT_HIGHLIGHT)]
    while {[gets $file name] >= 0} {
        if {[string trim $name] ne ""} {
            lappend names $name
        }
    }
    close $file
    proc highlight_view {names options} {
        set block [ord::get_db_block]
        set count 0
        foreach name $names {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                utl::error FLW 1007 "no cell $name to highlight"
            }
            gui::highlight_inst $name 0
            incr count
        }
        puts "draw_layout: $count cells highlighted"
        gui::fit
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Instances/*" visible true
        save_image -width 1600 {*}$options $::env(LAYOUT_PNG)
    }
    gui::show [list highlight_view $names $options] false
} else {
    save_image -width 1600 {*}$options $::env(LAYOUT_PNG)
}
