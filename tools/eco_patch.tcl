# ===========================================================================
# eco_patch.tcl : gate patch between two synthesized netlists
# ===========================================================================
# laypnr's update_netlist takes the released netlist to the new one and keeps
# every gate that still serves. The edits are written as plain lines, which
# flow/eco_patch.tcl applies to the routed database with odb alone.
# update_netlist is never run on the routed database itself, where it swaps
# the scan flops back and strips the clock tree and the repair buffers.

foreach lef $::env(ECO_LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(ECO_LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(ECO_BASE_NETLIST)
link_design $::env(DESIGN_TOP)

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Released netlist
# ---------------------------------------------------------------------------
proc pin_nets {block} {
    set pins {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set pins [list [$inst getName] [[$iterm getMTerm] getName]] [$net getName]
            }
        }
    }
    return $pins
}

proc port_nets {block} {
    set ports {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        dict set ports [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $ports
}

set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [[$inst getMaster] getName]
}
set base_nets {}
foreach net [$block getNets] {
    dict set base_nets [$net getName] 1
}
set base_pins [pin_nets $block]
set base_ports [port_nets $block]

# Driver of every net, so that a net that the layout has renamed or rebuilt
# can be made again from the released gate.
set drivers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    set inputs {}
    set output ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            set output [list [[$iterm getMTerm] getName] [$net getName]]
        } elseif {[$iterm isInputSignal]} {
            lappend inputs [list [[$iterm getMTerm] getName] [$net getName]]
        }
    }
    if {$output ne ""} {
        dict set drivers [lindex $output 1] [list [$inst getName] [$master getName] [lindex $output 0] $inputs]
    }
}

# ---------------------------------------------------------------------------
# New netlist
# ---------------------------------------------------------------------------
set changed_nets [update_netlist $::env(ECO_NETLIST)]
utl::info FLW 951 "$changed_nets nets of the released netlist change pins"

if {[port_nets $block] ne $base_ports} {
    utl::error FLW 952 "the new netlist changes the ports, which a gate patch cannot"
}

set lines {}
set referenced {}
set cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $base_cells $name]} {
        lappend lines [list cell $name $master]
        dict set cells $name 1
    } elseif {[dict get $base_cells $name] ne $master} {
        utl::error FLW 953 "update_netlist resized $name, which the patch does not carry"
    }
}
foreach net [$block getNets] {
    if {![dict exists $base_nets [$net getName]]} {
        lappend lines [list net [$net getName]]
    }
}

# Pins of new cells, and pins of kept cells that move to another net
set new_pins [pin_nets $block]
dict for {pin net} $new_pins {
    if {[dict exists $base_pins $pin] && [dict get $base_pins $pin] eq $net} continue
    lappend lines [list connect {*}$pin $net]
    if {[dict exists $base_nets $net]} {
        dict set referenced $net 1
    }
}

# Cells that the new netlist drops. Their input pins are not listed, since
# they stay in the layout.
dict for {name master} $base_cells {
    if {[$block findInst $name] eq "NULL"} {
        lappend lines [list dead $name $master]
    }
}

# Released drivers of the nets the patch joins, three gates deep
set pending [dict keys $referenced]
for {set depth 0} {$depth < 3 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
        if {![dict exists $drivers $net]} continue
        lassign [dict get $drivers $net] inst master output inputs
        lappend lines [list driver $net $inst $master $output $inputs]
        foreach input $inputs {
            set input_net [lindex $input 1]
            if {![dict exists $referenced $input_net]} {
                dict set referenced $input_net 1
                lappend next $input_net
            }
        }
    }
    set pending $next
}

set out [open $::env(ECO_PATCH) w]
puts $out "# gate patch from $::env(ECO_BASE_NETLIST) to $::env(ECO_NETLIST)"
foreach line $lines {
    puts $out $line
}
close $out

set counts {cell 0 net 0 connect 0 dead 0 driver 0}
foreach line $lines {
    dict incr counts [lindex $line 0]
}
utl::info FLW 954 "patch: [dict get $counts cell] cells, [dict get $counts net] nets,\
    [dict get $counts connect] pin connections, [dict get $counts dead] dead cells"
