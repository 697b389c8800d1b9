# ===========================================================================
# clock_balance.tcl : delay buffers ahead of early clock branches
# ===========================================================================
# The tree builder balances each branch alone, so whole branches can arrive
# apart. Every branch whose mean arrival lies more than the tolerance ahead of
# the latest branch gets delay buffers at its input, one at a time, until it
# is within it.

set block [ord::get_db_block]
set scene [expr {[info exists ::env(CORNERS)] ? [lindex $::env(CORNERS) 0] : ""}]
set tolerance $::env(CLOCK_BRANCH_TOLERANCE)

source $::env(PROJECT_DIR)/flow/clock_branches.tcl

# ---------------------------------------------------------------------------
# Branches
# ---------------------------------------------------------------------------
set branches [clock_branches]

estimate_parasitics -placement
set means {}
foreach branch $branches {
    lassign $branch name input pins
    dict set means $name [branch_mean $pins $scene]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
utl::info FLW 971 [format "%d clock branches, mean arrivals %.1f to %.1f ps" \
    [llength $branches] [tcl::mathfunc::min {*}[dict values $means]] $target]

# ---------------------------------------------------------------------------
# Delay buffers
# ---------------------------------------------------------------------------
set added 0
foreach branch $branches {
    lassign $branch name input pins
    set mean [dict get $means $name]
    set steps 0
    while {$target - $mean > $tolerance && $steps < 6} {
        insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) \
            -load_pins [sta::find_pin "$name/$input"] \
            -buffer_name clock_delay -net_name clock_delay_net
        estimate_parasitics -placement
        set mean [branch_mean $pins $scene]
        incr steps
        incr added
    }
    utl::info FLW 973 [format "%-48s %6.1f ps, %d delay buffers" $name $mean $steps]
    dict set means $name $mean
}
utl::info FLW 972 [format "%d delay buffers, mean arrivals now %.1f to %.1f ps" \
    $added [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
