# ===========================================================================
# hold_list.tcl : hold misses on extracted parasitics at the fast corner
# ===========================================================================
# Times the layout as sign-off does, on the parasitics that the clock plan
# wrote, and lists every endpoint whose hold slack is under the margin. The
# touch-up round puts a delay buffer ahead of each of them. With a margin of
# 0, sign-off read 7.7 ps at FF on a station scan path, below the 9.6 ps of
# the layout before the clock tree was shortened.

foreach lef $::env(LAYOUT_LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(HOLD_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

# The parasitics are read before the constraints, as sign-off reads them,
# since the constraints choose the register at the mean clock arrival that
# the port budgets count from. Read after them, the reference was chosen on
# unwired arrivals: on a first layout of release 1.3 sign-off then read
# +5.8 ps of hold at FF on an L2 input that this list had passed at 14 ps.
# They are read again after the constraints, as sign-off does, so that every
# net's reduced model holds the constraints' loads.
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
read_spef $::env(HOLD_SPEF)

# Shift paths keep their hold check, as in the shift mode of sign-off.
unset_case_analysis [get_ports scan_en]

set pins {}
foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_LIST_MARGIN) -group_path_count 100000 \
                  -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path endpoint]]
}
set pins [lsort -unique $pins]

set out [open $::env(HOLD_LIST) w]
puts $out "set hold_pins {"
foreach pin $pins {
    puts $out "    [list $pin]"
}
puts $out "}"
close $out
puts "hold list: [llength $pins] endpoints under $::env(HOLD_LIST_MARGIN) ps of hold slack at the fast corner"
