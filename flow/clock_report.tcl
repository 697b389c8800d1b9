# ===========================================================================
# clock_report.tcl : insertion, skew and port register offsets
# ===========================================================================
# One corner a session. A sink's arrival is taken midway between its early and
# late arrival, so the derates cancel, and SRAM clock pins count as sinks.

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {LAYOUT_DEF LAYOUT_LEF_FILES CLOCK_LIB_FILES CLOCK_CORNER CLOCK_SDC CLOCK_PARASITICS
              CLOCK_INSERTION_MAX CLOCK_SKEW_MAX CLOCK_PORT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(LAYOUT_DEF) $::env(LAYOUT_LEF_FILES) $::env(CLOCK_LIB_FILES) $::env(CLOCK_SDC)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
set corner $::env(CLOCK_CORNER)

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------
foreach lef $::env(LAYOUT_LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIB_FILES) {
    read_liberty $lib
}
if {[catch {read_def $::env(LAYOUT_DEF)} message]} {
    fail "cannot read $::env(LAYOUT_DEF): $message"
}

set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
    if {[catch {read_sdc $sdc} message]} {
        fail "cannot read $sdc: $message"
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl

switch $::env(CLOCK_PARASITICS) {
    estimate {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    extract {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        set spef [file rootname $::env(CLOCK_PORT_REPORT)].spef
        write_spef $spef
        read_spef $spef
    }
    default {
        fail "CLOCK_PARASITICS is $::env(CLOCK_PARASITICS), not estimate or extract"
    }
}

# ---------------------------------------------------------------------------
# Sink arrivals
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] clock_sinks.tcl]

set sinks [sink_arrivals]
set arrivals [dict get $sinks arrivals]
set unclocked [dict get $sinks unclocked]
set macro_sinks [dict get $sinks macro_sinks]
if {[dict size $arrivals] == 0} {
    fail "$corner: no clock reaches a register"
}
if {[llength $unclocked]} {
    fail "$corner: [llength $unclocked] register clock pins without a clock, first [lindex $unclocked 0]"
}

set midway {}
set latest 0.0
set first_pin ""
set last_pin ""
dict for {pin times} $arrivals {
    set time [lindex $times 0]
    lappend midway $time
    set latest [expr {max($latest, [lindex $times 1])}]
    if {$first_pin eq "" || $time < [lindex [dict get $arrivals $first_pin] 0]} {
        set first_pin $pin
    }
    if {$last_pin eq "" || $time > [lindex [dict get $arrivals $last_pin] 0]} {
        set last_pin $pin
    }
}
set mean      [expr {[tcl::mathop::+ {*}$midway] / [llength $midway]}]
set insertion [tcl::mathfunc::max {*}$midway]
set earliest  [tcl::mathfunc::min {*}$midway]
set skew      [expr {$insertion - $earliest}]

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------
# Each port register with its offset from the mean arrival.
set port_file [open $::env(CLOCK_PORT_REPORT) w]
puts $port_file [format "# %-24s %-60s %9s %9s" port register arrival offset]
set groups {}
foreach pair [port_registers $arrivals] {
    lassign $pair port_name clock_pin
    set time [lindex [dict get $arrivals $clock_pin] 0]
    set offset [expr {$time - $mean}]
    puts $port_file [format "%-26s %-60s %9.1f %+9.1f" $port_name $clock_pin $time $offset]
    regsub {\[\d+\]$} $port_name {} group
    regsub {_.*$} $group {} group
    if {![dict exists $groups $group]} {
        dict set groups $group [list $offset $offset 0]
    }
    lassign [dict get $groups $group] low high count
    dict set groups $group [list [expr {min($low, $offset)}] [expr {max($high, $offset)}] [incr count]]
}
close $port_file

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
puts [format "%-8s sinks %6d (%d SRAM)  mean %6.1f ps  insertion %6.1f ps  latest late %6.1f ps  skew %5.1f ps" \
    $corner [dict size $arrivals] $macro_sinks $mean $insertion $latest $skew]
puts [format "%-8s earliest %s, latest %s" $corner $first_pin $last_pin]
dict for {group range} $groups {
    lassign $range low high count
    puts [format "%-8s port registers %-6s %5d  offset %+6.1f to %+6.1f ps" $corner $group $count $low $high]
}

set failures 0
if {$insertion > $::env(CLOCK_INSERTION_MAX)} {
    puts [format "FAIL %s: insertion %.1f ps over %s ps" $corner $insertion $::env(CLOCK_INSERTION_MAX)]
    incr failures
}
if {$skew > $::env(CLOCK_SKEW_MAX)} {
    puts [format "FAIL %s: skew %.1f ps over %s ps" $corner $skew $::env(CLOCK_SKEW_MAX)]
    incr failures
}
if {$failures} {
    exit 1
}
puts "PASS $corner: insertion and skew within $::env(CLOCK_INSERTION_MAX) and $::env(CLOCK_SKEW_MAX) ps"
