# ===========================================================================
# worst_endpoints.tcl : worst setup endpoints on extracted parasitics
# ===========================================================================
# One corner a session, on a layout and the parasitics that the clock report
# extracted from it, or on estimated wires before routing.

foreach name {LAYOUT_DEF LAYOUT_LEF_FILES TIMING_LIB_FILES TIMING_SDC TIMING_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}

foreach lef $::env(LAYOUT_LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(TIMING_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    read_spef $::env(TIMING_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set report [open $::env(TIMING_REPORT) w]
with_output_to_variable text {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end}
puts $report $text
with_output_to_variable text {report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1}
puts $report $text
close $report
report_worst_slack -max
report_worst_slack -min
