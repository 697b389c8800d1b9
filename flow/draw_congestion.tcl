# ===========================================================================
# draw_congestion.tcl : picture of global routing congestion
# ===========================================================================

foreach lef $::env(LAYOUT_LEF_FILES) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Each marker is one gcell edge over its adjusted capacity.
set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(CONGESTION_REPORT)]
puts "[$category getMarkerCount] congested gcell edges"

# Markers are drawn only by the window, which runs here without a screen.
proc congestion_view {category} {
    gui::select_marker_category $category
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 1800 $::env(LAYOUT_PNG)
}
gui::show "congestion_view $category" false
