# ===========================================================================
# port_trim.tcl : port register offsets under nearby sizes of their drivers
# ===========================================================================
# One corner a session, on the extracted layout. Every port register's
# offset from the mean sink arrival is measured, and then, for each clock
# driver (leaf buffer or clock gate) that clocks a port register, and for the
# buffer or gate that drives it in turn, the offsets of the port registers
# below it and the worst slew at its loads under each size of its cell. flow/port_trim_plan.py picks the sizes from the
# tables of the three corners, and the trim round applies them.
#
# The table holds a line "mean CORNER PS", a line "parent DRIVER PARENT"
# for each driver of the first level whose parent is tried too, then for
# each driver and size a line "size DRIVER CURRENT CANDIDATE LOW HIGH SLEW
# COUNT": the lowest and highest offset of the port registers below it and
# the worst slew at its loads in ps, and the count of those registers.
#
# A leaf buffer with few port registers may also hand them up to the net
# that feeds it, which takes its delay off them and keeps them behind the
# same gates. For each such buffer the table holds "hoist DRIVER PARENT LOW
# HIGH SLEW COUNT", with the offsets and the slew at the buffer's input, and
# a line "pin DRIVER PIN" for each of its port registers. PARENT is "-" for
# the buffer's parent as it is; where the parent is a buffer or gate with no
# other port registers below it, a line follows for each of its sizes.
#
# Each size is timed with the rest of the tree as it stands, but a leaf
# resized under a shared parent loads that parent and so moves its siblings:
# on a first layout of release 1.3, six leaves under one parent taken from
# BUFx6f to BUFx12f left the seventh 6 ps later at SS than its table said.
# PORT_TRIM_APPLY therefore names a first plan to apply before the
# measurement, and the second pass times every size on top of it.

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {LAYOUT_DEF LAYOUT_LEF_FILES TRIM_LIB_FILES TRIM_CORNER TRIM_SDC TRIM_SPEF TRIM_TABLE PORT_HOIST_MAX} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(LAYOUT_DEF) $::env(LAYOUT_LEF_FILES) $::env(TRIM_LIB_FILES) $::env(TRIM_SDC) $::env(TRIM_SPEF)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
set corner $::env(TRIM_CORNER)

foreach lef $::env(LAYOUT_LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(TRIM_LIB_FILES) {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $::env(TRIM_SDC)
read_spef $::env(TRIM_SPEF)

source [file join [file dirname [info script]] clock_sinks.tcl]

# ---------------------------------------------------------------------------
# First plan
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
if {[info exists ::env(PORT_TRIM_APPLY)] && $::env(PORT_TRIM_APPLY) ne ""} {
    set port_trim {}
    set port_hoist {}
    source $::env(PORT_TRIM_APPLY)
    dict for {name master} $port_trim {
        set cell [get_cells -quiet $name]
        if {[llength $cell] != 1} {
            fail "$corner: the first plan names $name, which the timer lacks"
        }
        replace_cell $cell $master
    }
    set hoisted 0
    dict for {name pins} $port_hoist {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "$corner: the first plan hands up the registers of $name, which the layout lacks"
        }
        set input_net [[$inst findITerm A] getNet]
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin [get_pins $pin]]
            $iterm disconnect
            $iterm connect $input_net
            incr hoisted
        }
    }
    puts "port trim $corner: first plan applied, [dict size $port_trim] drivers resized, $hoisted port registers handed up"
}

# ---------------------------------------------------------------------------
# Mean arrival and port registers
# ---------------------------------------------------------------------------
set sinks [sink_arrivals]
set arrivals [dict get $sinks arrivals]
if {[dict size $arrivals] == 0} {
    fail "$corner: no clock reaches a register"
}
if {[llength [dict get $sinks unclocked]]} {
    fail "$corner: [llength [dict get $sinks unclocked]] register clock pins without a clock"
}
set mean [sink_mean $arrivals]

# Port register clock pins by the instance that drives their clock net.
set drivers {}
foreach pair [port_registers $arrivals] {
    set clock_pin [lindex $pair 1]
    set db_pin [sta::sta_to_db_pin [get_pins $clock_pin]]
    set net [$db_pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    if {$driver eq ""} {
        fail "$corner: no cell drives the clock of $clock_pin"
    }
    if {![dict exists $drivers $driver] || [lsearch -exact [dict get $drivers $driver] $clock_pin] < 0} {
        dict lappend drivers $driver $clock_pin
    }
}

# The buffer or gate that drives a driver's clock input, or "" for another
# kind of cell.
proc clock_parent {inst} {
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set parent [$other getInst]
            if {[regexp {^(BUF|ICG)} [[$parent getMaster] getName]]} {
                return $parent
            }
        }
    }
    return ""
}

set parents {}
set parent_pins {}
foreach driver [lsort [dict keys $drivers]] {
    set parent [clock_parent [$block findInst $driver]]
    if {$parent eq ""} continue
    dict set parents $driver [$parent getName]
    foreach pin [dict get $drivers $driver] {
        dict lappend parent_pins [$parent getName] $pin
    }
}

# ---------------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------------
# Buffers and clock gates; a driver is tried at every size of its kind, in
# its own threshold voltage. Delay does not follow drive: on release 1.1 a
# BUFx6f leaf came 4.7 ps earlier as BUFx12f and 5 ps later as BUFx8 at SS.
set ladders {
    {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}

proc candidates {master} {
    global ladders
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> base suffix]} {
        return [list $master]
    }
    foreach ladder $ladders {
        if {$base ni $ladder} continue
        set names {}
        foreach size $ladder {
            if {[llength [get_lib_cells -quiet */$size$suffix]]} {
                lappend names $size$suffix
            }
        }
        return $names
    }
    return [list $master]
}

proc load_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

set out [open $::env(TRIM_TABLE) w]
puts $out [format "mean %s %.2f" $corner $mean]
dict for {driver parent} $parents {
    puts $out "parent $driver $parent"
}
set tried 0
set cells {}
# A parent that also clocks port registers directly is tried once, as a
# parent, with all of them.
foreach driver [lsort [dict keys $drivers]] {
    if {![dict exists $parent_pins $driver]} {
        lappend cells $driver [dict get $drivers $driver]
    }
}
foreach parent [lsort [dict keys $parent_pins]] {
    set pins [dict get $parent_pins $parent]
    if {[dict exists $drivers $parent]} {
        set pins [lsort -unique [concat $pins [dict get $drivers $parent]]]
    }
    lappend cells $parent $pins
}
foreach {driver pins} $cells {
    set inst [$block findInst $driver]
    set current [[$inst getMaster] getName]
    set sta_inst [get_cells -quiet $driver]
    if {[llength $sta_inst] != 1} {
        fail "$corner: the timer finds [llength $sta_inst] cells named $driver"
    }
    foreach candidate [candidates $current] {
        replace_cell $sta_inst $candidate
        set offsets {}
        foreach pin $pins {
            set times [sink_arrival [get_pins $pin]]
            if {![llength $times]} {
                fail "$corner: no clock at $pin with $driver as $candidate"
            }
            lappend offsets [expr {[lindex $times 0] - $mean}]
        }
        puts $out [format "size %s %s %s %.2f %.2f %.2f %d" $driver $current $candidate \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [load_slew $inst] [llength $pins]]
        incr tried
    }
    replace_cell $sta_inst $current
}
# Hoists: leaf buffers of at most PORT_HOIST_MAX port registers.
set hoists 0
foreach driver [lsort [dict keys $drivers]] {
    set pins [dict get $drivers $driver]
    set inst [$block findInst $driver]
    if {![string match BUF* [[$inst getMaster] getName]] || [llength $pins] > $::env(PORT_HOIST_MAX)} continue
    # A buffer keeps at least one load of its own.
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads <= [llength $pins]} continue
    set input [get_pins -of_objects [get_cells -quiet $driver] -filter "direction == input"]
    if {[llength $input] != 1} {
        fail "$corner: buffer $driver has [llength $input] inputs"
    }
    set times [sink_arrival $input]
    if {![llength $times]} {
        fail "$corner: no clock at the input of $driver"
    }
    set offset [expr {[lindex $times 0] - $mean}]
    puts $out [format "hoist %s - %.2f %.2f %.2f %d" $driver $offset $offset [get_property $input slew_max] [llength $pins]]
    if {[dict exists $parents $driver]} {
        set parent [dict get $parents $driver]
        set parent_inst [$block findInst $parent]
        set parent_master [[$parent_inst getMaster] getName]
        if {[regexp {^(BUF|ICG)} $parent_master] && [lsort [dict get $parent_pins $parent]] eq [lsort $pins]
                && ![dict exists $drivers $parent]} {
            set sta_parent [get_cells -quiet $parent]
            if {[llength $sta_parent] != 1} {
                fail "$corner: the timer finds [llength $sta_parent] cells named $parent"
            }
            foreach candidate [candidates $parent_master] {
                replace_cell $sta_parent $candidate
                set times [sink_arrival $input]
                if {![llength $times]} {
                    fail "$corner: no clock at the input of $driver with $parent as $candidate"
                }
                set offset [expr {[lindex $times 0] - $mean}]
                puts $out [format "hoist %s %s %.2f %.2f %.2f %d" $driver $candidate $offset $offset \
                    [get_property $input slew_max] [llength $pins]]
            }
            replace_cell $sta_parent $parent_master
        }
    }
    foreach pin $pins {
        puts $out "pin $driver $pin"
    }
    incr hoists
}
close $out
puts [format "port trim %s: mean %.1f ps, %d drivers and %d parents of %d port registers, %d sizes timed" $corner $mean \
    [dict size $drivers] [dict size $parent_pins] [llength [concat {*}[dict values $drivers]]] $tried]
puts [format "port trim %s: %d leaf buffers may hand their port registers up" $corner $hoists]
