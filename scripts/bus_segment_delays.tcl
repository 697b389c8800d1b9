# ===========================================================================
# bus_segment_delays.tcl : worst path of each bus plan segment
# ===========================================================================
# On a layout and its extracted parasitics at one corner. For each segment
# of the bus plan, the worst setup path from its first column to its second
# is timed, and its data delay (arrival less the launch clock), slack and
# the plan's budget are printed.

foreach name {LAYOUT_DEF LAYOUT_LEF_FILES TIMING_LIB_FILES TIMING_SDC TIMING_SPEF BUS_PLAN} {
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
read_spef $::env(TIMING_SPEF)

source [file join [file dirname [info script]] bus_plan_nets.tcl]
set segments [plan_table [read_tables $::env(BUS_PLAN)] {Bus From To}]
if {![llength $segments]} {
    puts "FAIL no segment table in $::env(BUS_PLAN)"
    exit 1
}
index_registers

# Pins of a column: data pins of its registers, or its ports.
proc column_pins {text side} {
    set pins {}
    foreach item [split $text ","] {
        set item [string trim $item]
        foreach bterm [ports $item] {
            lappend pins [get_ports [$bterm getName]]
        }
        foreach inst [registers $item] {
            foreach iterm [$inst getITerms] {
                set pin_name [[$iterm getMTerm] getName]
                if {$pin_name in $::skipped_pins || [$iterm getNet] eq "NULL"} continue
                if {($side eq "from" && $pin_name in {CLK clk}) || ($side eq "to" && [$iterm isInputSignal])} {
                    lappend pins [sta::find_pin "[$inst getName]/$pin_name"]
                }
            }
            if {$side eq "from"} {
                foreach iterm [$inst getITerms] {
                    if {[[$iterm getMTerm] getName] in {CLK clk}} {
                        lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
                    }
                }
            }
        }
    }
    lsort -unique $pins
}

set failures 0
puts [format "%-11s %-48s %-46s %9s %9s" bus from to delay_ps slack_ps]
foreach segment $segments {
    set from [dict get $segment From]
    set to [dict get $segment To]
    set paths [find_timing_paths -from [column_pins $from from] -to [column_pins $to to] -path_delay max]
    if {![llength $paths]} {
        puts "FAIL no timed path from $from to $to"
        incr failures
        continue
    }
    set path [lindex $paths 0]
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    puts [format "%-11s %-48s %-46s %9.1f %9.1f" [dict get $segment Bus] $from $to \
        [expr {$arrival - $launch}] [get_property $path slack]]
}
exit [expr {$failures > 0}]
