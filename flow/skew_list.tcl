# ===========================================================================
# skew_list.tcl : registers whose clock may come later, at the slow corner
# ===========================================================================
# Times the layout as sign-off does, on the parasitics that the last clock
# plan wrote, and lists the clock pins of the registers that end a setup
# path under SKEW_LIST_MARGIN ps and launch no path that ends outside the
# list under SKEW_LIST_ROOM ps. The touch-up round puts one delay buffer
# ahead of each listed clock pin, so that those registers capture later.
# Paths between two listed registers keep their slack, since both move
# alike. A register whose own paths lack the room is dropped, and the list
# is judged again without it, until it holds. Hold is left to the round's
# repair at every corner, as for the other changes of the round.

foreach name {LAYOUT_DEF LAYOUT_LEF_FILES SKEW_LIB_FILES SKEW_SDC SKEW_SPEF SKEW_LIST SKEW_LIST_MARGIN SKEW_LIST_ROOM
              SKEW_LIST_CELLS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}

foreach lef $::env(LAYOUT_LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(SKEW_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

# As in the hold list: parasitics, constraints, and the parasitics again.
read_spef $::env(SKEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
read_spef $::env(SKEW_SPEF)

set margin $::env(SKEW_LIST_MARGIN)
set room   $::env(SKEW_LIST_ROOM)

# Endpoints under the margin that are pins of the block's scan flops
# (SKEW_LIST_CELLS, a pattern of cell names), each with its clock pin CLK.
set candidates {}
foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} continue
    set inst [$pin instance]
    if {![string match $::env(SKEW_LIST_CELLS) [[[sta::sta_to_db_inst $inst] getMaster] getName]]} continue
    set name [get_full_name $inst]
    dict set candidates $name [list $name/CLK [get_property $path slack]]
}
set found [dict size $candidates]

# Drop the registers that launch a path under the room to a register that
# is not listed, until none is left.
set dropped 0
while {1} {
    set drop {}
    dict for {name entry} $candidates {
        set clock_pin [lindex $entry 0]
        foreach path [find_timing_paths -from [get_pins $clock_pin] -path_delay max -slack_max $room \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set end [get_property $path endpoint]
            set end_name [expr {[$end is_top_level_port] ? [get_full_name $end] : [get_full_name [$end instance]]}]
            if {![dict exists $candidates $end_name]} {
                puts [format "skew list: %s stays, it reaches %s at %.1f ps" $name $end_name [get_property $path slack]]
                lappend drop $name
                break
            }
        }
    }
    if {![llength $drop]} break
    foreach name $drop {
        dict unset candidates $name
        incr dropped
    }
}

set out [open $::env(SKEW_LIST) w]
puts $out "set skew_pins {"
dict for {name entry} $candidates {
    lassign $entry clock_pin slack
    puts $out "    [list $clock_pin]"
    puts [format "skew list: %s at %.1f ps" $clock_pin $slack]
}
puts $out "}"
close $out
puts "skew list: [dict size $candidates] registers under $margin ps of setup slack at the slow corner to capture later, $dropped of $found dropped for their own paths"
