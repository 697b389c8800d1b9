# ===========================================================================
# clock_plan.tcl : branch delay changes from the routed layout
# ===========================================================================
# The balance after the tree works on estimated wires, which put the long
# nets of the trunk and of the gate roots far from what extraction finds. This
# script measures every branch on the extracted layout at the slow corner and
# writes how many delay buffers each branch input gains (or loses) so that all
# branches come as close as they can to the earliest common arrival. The eco
# run applies the plan, and times its repairs on the parasitics written here.

source $::env(PROJECT_DIR)/flow/clock_branches.tcl

foreach lef $::env(LAYOUT_LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(CLOCK_SPEF)

# The timer sees extracted wires only once the SPEF is read back. Without
# this the plan balanced branches on cell delays alone.
read_spef $::env(CLOCK_SPEF)

# ---------------------------------------------------------------------------
# Branches and delay step
# ---------------------------------------------------------------------------
set branches [clock_branches]
if {![llength $branches]} {
    puts "FAIL no clock branch found"
    exit 1
}

set means {}
set chains {}
set delays {}
foreach branch $branches {
    lassign $branch name input pins
    dict set means $name [branch_mean $pins ""]
    set chain [delay_chain $name $input]
    dict set chains $name [llength $chain]
    foreach inst $chain {
        set in  [clock_arrival [sta::find_pin "[$inst getName]/A"] ""]
        set out [clock_arrival [sta::find_pin "[$inst getName]/Y"] ""]
        lappend delays [expr {$out - $in}]
    }
}
set step [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] : $::env(CLOCK_DELAY_STEP)}]

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------
# No branch can come earlier than the latest arrival that a branch reaches
# with all its delay buffers taken out. From there up to one delay step
# later, every target leaves about one step of spread between the branch
# means, since each branch moves by whole steps; the plan takes the target
# with the fewest buffer changes among those within 1 ps of
# the least spread, since every change lands off its step by some ps. Taking
# the first target of the least spread instead let the balance round of
# a first layout of release 1.3 remove 87 delay buffers, and the tap branches
# then spread over 44 ps (below).
#
# The delay buffer ahead of a trunk tap stays: it stands on the tap's trunk
# net, and taking it out of clock_tap_1 left that tap 1 ps earlier and
# clock_tap_0 25 ps later, since the tap's wire then joined the trunk.
set plan_spread_slack 1.0

proc planned_means {means chains target step} {
    set plan {}
    set planned {}
    set changes 0
    dict for {name mean} $means {
        set change [expr {round(($target - $mean) / $step)}]
        set change [expr {max($change, -[dict get $chains $name])}]
        if {$change != 0} {
            dict set plan $name $change
            incr changes [expr {abs($change)}]
        }
        lappend planned [expr {$mean + $change * $step}]
    }
    list $plan $planned $changes
}

set removable {}
dict for {name count} $chains {
    dict set removable $name [expr {[string match clock_tap_* $name] ? 0 : $count}]
}

set floor -1e9
dict for {name mean} $means {
    set floor [expr {max($floor, $mean - [dict get $removable $name] * $step)}]
}
set candidates {}
set best_spread 1e9
for {set offset 0.0} {$offset < $step} {set offset [expr {$offset + 0.5}]} {
    lassign [planned_means $means $removable [expr {$floor + $offset}] $step] candidate values changes
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    lappend candidates [list $spread $changes $candidate $values [expr {$floor + $offset}]]
    set best_spread [expr {min($best_spread, $spread)}]
}
set fewest 1e9
foreach entry $candidates {
    lassign $entry spread changes candidate values candidate_target
    if {$spread <= $best_spread + $plan_spread_slack && $changes < $fewest} {
        set fewest $changes
        set plan $candidate
        set planned $values
        set target $candidate_target
    }
}
dict for {name mean} $means {
    set change [expr {[dict exists $plan $name] ? [dict get $plan $name] : 0}]
    puts [format "branch %-56s %6.1f ps, %d delay buffers, change %+d" $name $mean [dict get $chains $name] $change]
}

set before_low  [tcl::mathfunc::min {*}[dict values $means]]
set before_high [tcl::mathfunc::max {*}[dict values $means]]
set after_low   [tcl::mathfunc::min {*}$planned]
set after_high  [tcl::mathfunc::max {*}$planned]

set out [open $::env(CLOCK_PLAN) w]
puts $out "# branch means [format {%.1f to %.1f ps, planned %.1f to %.1f ps, %.1f ps a delay buffer} \
    $before_low $before_high $after_low $after_high $step]"
puts $out "set clock_plan {"
dict for {name change} $plan {
    puts $out "    [list $name] $change"
}
puts $out "}"
close $out

puts [format "clock plan: %d branches, means %.1f to %.1f ps now, %.1f to %.1f ps planned, %d changed, %.1f ps a delay buffer" \
    [llength $branches] $before_low $before_high $after_low $after_high [dict size $plan] $step]
