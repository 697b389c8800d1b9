# ===========================================================================
# clock_gate_reach.tcl : distance from each clock gate to its registers
# ===========================================================================
# Each gate's registers are found through the buffers below it. The report
# lists the gates whose furthest register is furthest away, and how many
# registers stand further than the reach from their gate.

foreach name {LAYOUT_DEF LAYOUT_LEF_FILES CLOCK_REACH_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set reach [expr {[info exists ::env(CLOCK_GATE_REACH)] ? $::env(CLOCK_GATE_REACH) : 30}]

foreach lef $::env(LAYOUT_LEF_FILES) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[registers_below [$output getNet]]
                }
            }
        } else {
            lappend found $inst
        }
    }
    return $found
}

set gates {}
set registers 0
set beyond 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] gate_x gate_y
    set furthest 0.0
    set furthest_name ""
    set count 0
    foreach register [registers_below $net] {
        lassign [$register getLocation] x y
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        incr count
        if {$distance > $reach} {
            incr beyond
        }
        if {$distance > $furthest} {
            set furthest $distance
            set furthest_name [$register getName]
        }
    }
    incr registers $count
    lappend gates [list [$inst getName] $count $furthest $furthest_name]
}

set out [open $::env(CLOCK_REACH_REPORT) w]
puts $out [format "%-56s %9s %12s  %s" gate registers furthest_um register]
foreach gate [lrange [lsort -real -decreasing -index 2 $gates] 0 19] {
    lassign $gate name count furthest register
    puts $out [format "%-56s %9d %12.1f  %s" $name $count $furthest $register]
}
puts $out ""
puts $out "[llength $gates] gates, $registers registers, $beyond further than $reach um (Manhattan) from their gate"
close $out
puts "gate reach: [llength $gates] gates, $registers registers, $beyond further than $reach um from their gate"
