# ===========================================================================
# views_reference.tcl : clock arrival that the port budgets count from
# ===========================================================================
# One mode and one corner a session, timed as sign-off times the layout:
# parasitics first, then the mode's constraints with the helper they source.

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {LAYOUT_DEF LAYOUT_LEF_FILES VIEWS_LIB_FILES VIEWS_MODE VIEWS_CORNER VIEWS_SDC
              VIEWS_SPEF VIEWS_EXTRACT VIEWS_REFERENCE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(LAYOUT_DEF) $::env(LAYOUT_LEF_FILES) $::env(VIEWS_LIB_FILES) $::env(VIEWS_SDC)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------
foreach lef $::env(LAYOUT_LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(VIEWS_LIB_FILES) {
    read_liberty $lib
}
if {[catch {read_def $::env(LAYOUT_DEF)} message]} {
    fail "cannot read $::env(LAYOUT_DEF): $message"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform has one set of extraction rules, so every corner gets the
# same parasitics, and a session that finds them written reads them back.
if {$::env(VIEWS_EXTRACT)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(VIEWS_SPEF).written
    file rename -force $::env(VIEWS_SPEF).written $::env(VIEWS_SPEF)
} elseif {![file readable $::env(VIEWS_SPEF)]} {
    fail "cannot read $::env(VIEWS_SPEF)"
}
read_spef $::env(VIEWS_SPEF)

# ---------------------------------------------------------------------------
# Constraints and reference arrival
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
if {[catch {read_sdc $::env(VIEWS_SDC)} message]} {
    fail "cannot read $::env(VIEWS_SDC): $message"
}
if {[info commands at_mean_arrival] eq ""} {
    fail "$::env(VIEWS_SDC) did not define at_mean_arrival"
}

# Called again here, on the constraints as read, it names the same register
# as it did for the SDC.
set words [at_mean_arrival clk]
if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
    fail "$mode $corner: at_mean_arrival gave '$words', not a clock and a reference pin"
}
set clock [lindex $words 1]
set pin   [get_full_name [lindex $words 3]]

with_output_to_variable text [list report_arrival -digits 3 [lindex $words 3]]
if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "$mode $corner: no rising arrival of $clock at $pin"
}

set out [open $::env(VIEWS_REFERENCE) w]
puts $out "reference $mode $corner $clock $pin $early $late"
close $out
puts [format "reference %s %s: %s at %s, early %.3f ps, late %.3f ps" $mode $corner $clock $pin $early $late]
