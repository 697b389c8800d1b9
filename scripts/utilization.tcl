# ===========================================================================
# utilization.tcl : core utilization of the placed or routed layout
# ===========================================================================

foreach lef $::env(LAYOUT_LEF_FILES) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The limit is the flow's own setting, read from its config.mk.
set limit ""
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
    regexp {^\s*export\s+PLACED_UTILIZATION_MAX\s*=\s*(\S+)} $line -> limit
}
close $config
if {$limit eq ""} {
    puts "FAIL utilization: PLACED_UTILIZATION_MAX is not set in $::env(FLOW_CONFIG)"
    exit 1
}

# Fill and decap cells take what is left, so they stay out of the sum.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set detail [format "%.1f%% of the core of %.0f um2 (cells %.0f um2, macros %.0f um2), at most %s%%" \
                $utilization $core_area $cell_area $macro_area $limit]
if {$utilization > $limit} {
    puts "FAIL utilization: $detail"
    exit 1
}
puts "PASS utilization: $detail"
