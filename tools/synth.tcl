# ===========================================================================
# synth.tcl : gatesyn synthesis of cmc at the slow corner
# ===========================================================================

set top        $::env(DESIGN_TOP)
set sources    $::env(DESIGN_FILES)
set pack_tiles $::env(PACK_TILES)
set netlist    $::env(SYNTH_NETLIST)
set stages     $::env(SYNTH_STAGES)
set reports    $::env(SYNTH_REPORTS)
set threads    $::env(SYNTH_THREADS)

set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# LVT comes first, so it sets the units and gives the flops their flavour.
foreach lib $::env(SYNTH_LIB_FILES) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEF_FILES) {
    read_lef $lef
}

# Every flop must have a scan twin (DFFHQNx1-3 to SDFHx1-3), so the flop with
# a true output, the negative-edge and set/reset flops and the latches stay out.
# Flops are LVT only.
set_dont_use $::env(SYNTH_DONT_USE)

# ---------------------------------------------------------------------------
# Register rules
# ---------------------------------------------------------------------------
# Sign-off pairs registers by name with the RTL, so constant and equal
# registers stay and no register may hold its complement.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---------------------------------------------------------------------------
# Hierarchy
# ---------------------------------------------------------------------------
# SYNTH_KEEP_HIERARCHY=1 keeps every module with its borders, for the unit
# size table only. Logic is not merged across a border (constants and unread
# outputs aside), so the count comes out about 2% above the flat netlist's.
# The layout always takes the flat netlist.
set keep_hierarchy [expr {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)}]
if {$keep_hierarchy} {
    set_keep_hierarchy -all
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
foreach folder $::env(DESIGN_INCLUDES) {
    read_rtl -include $folder
}
read_rtl -top $top -parameter PACK_TILES=$pack_tiles $sources
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
file mkdir $stages
synthesize -stages $stages

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
file mkdir $reports
report_results                 > $reports/results.rpt
report_cell_usage -flat        > $reports/cell_usage.rpt
if {$keep_hierarchy} {
    report_cell_usage          > $reports/cell_usage_modules.rpt
}
report_checks -path_count 20   > $reports/checks.rpt
report_wns                     > $reports/wns.rpt
report_tns                     > $reports/tns.rpt
write_netlist $netlist
