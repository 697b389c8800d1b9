# ===========================================================================
# views_check_timing.tcl : port slacks of the wrapper, by model or netlist
# ===========================================================================
# One corner a session. Both ways of timing read the same constraints, so a
# difference in a port's slack is a difference in its arc.

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {VIEWS_TIMING_SOURCE VIEWS_LIB_FILES VIEWS_WRAPPER VIEWS_CORNER VIEWS_SDC VIEWS_FIGURES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set source $::env(VIEWS_TIMING_SOURCE)
set inputs [concat $::env(VIEWS_LIB_FILES) $::env(VIEWS_WRAPPER) $::env(VIEWS_SDC)]
switch $source {
    netlist {
        foreach name {VIEWS_NETLIST VIEWS_SPEF} {
            if {![info exists ::env($name)] || $::env($name) eq ""} {
                fail "$name is not set"
            }
            lappend inputs $::env($name)
        }
    }
    liberty {}
    default {
        fail "VIEWS_TIMING_SOURCE is $source, not netlist or liberty"
    }
}
foreach path $inputs {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# ---------------------------------------------------------------------------
# Wrapper
# ---------------------------------------------------------------------------
foreach lib $::env(VIEWS_LIB_FILES) {
    read_liberty $lib
}
if {$source eq "netlist"} {
    read_verilog $::env(VIEWS_NETLIST)
}
read_verilog $::env(VIEWS_WRAPPER)
link_design cmc_wrapper

set block_cell [get_property [get_cells u_cmc] ref_name]
if {$block_cell ne "cmc"} {
    fail "u_cmc is a $block_cell, not a cmc"
}
set modelled [expr {[llength [get_lib_cells -quiet */cmc]] > 0}]
if {($source eq "liberty") != $modelled} {
    fail "u_cmc is [expr {$modelled ? {} : {not }}]the Liberty model in a $source session"
}
# The block's SPEF comes renamed into the wrapper, port nets at the top.
if {$source eq "netlist"} {
    read_spef $::env(VIEWS_SPEF)
}

set ::clock_tree_built 1
set ::cmc_corner $::env(VIEWS_CORNER)
if {[catch {read_sdc $::env(VIEWS_SDC)} message]} {
    fail "cannot read $::env(VIEWS_SDC): $message"
}

# ---------------------------------------------------------------------------
# Port slacks
# ---------------------------------------------------------------------------
set clock_ports {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend clock_ports [get_full_name $port]
    }
}

set ports {}
foreach object [get_ports *] {
    dict set ports [get_full_name $object] $object
}

set out [open $::env(VIEWS_FIGURES) w]
set count 0
foreach port [lsort -dictionary [dict keys $ports]] {
    if {$port in $clock_ports} continue
    set object [dict get $ports $port]
    set direction [get_property $object direction]
    foreach side {max min} {
        foreach edge {rise fall} {
            set slack [get_property $object slack_${side}_$edge]
            puts $out "$port $direction $side $edge $slack"
        }
    }
    incr count
}
close $out
puts "figures $source $::env(VIEWS_CORNER): $count ports"
