# ===========================================================================
# eco_patch.tcl : gate patch between two synthesized netlists
# ===========================================================================
# laypnr's update_netlist takes the released netlist to the new one and keeps
# every gate that still serves. The patch that it implies is written as plain
# lines, which flow/eco_patch.tcl applies to the routed database with odb
# alone.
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
# Signatures of the registers' next states in the released netlist, which
# the layout round compares with its own to find registers that placement
# repair stored inverted
source flow/net_signatures.tcl
set next_states {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
        dict set next_states [$inst getName] [signatures::net [$data getNet]]
    }
}
signatures::clear

set changed_nets [update_netlist $::env(ECO_NETLIST)]
utl::info FLW 951 "$changed_nets nets of the released netlist change pins"

if {[port_nets $block] ne $base_ports} {
    utl::error FLW 952 "the new netlist changes the ports, which a gate patch cannot"
}

# ---------------------------------------------------------------------------
# Changed cone
# ---------------------------------------------------------------------------
# Placement repair in the release flow remapped and rebuilt gates, so the
# layout follows the released netlist by the names of its nets and cells, not
# by its structure: a released net keeps its function there, but its loads
# may be other gates. The patch therefore leaves every released gate and net
# as it is and builds the changed logic beside it. A net whose function may
# differ from the released one is changed: the output of a new gate, of a
# kept gate with a pin on another net, of a new register, and of any gate
# with a changed input. Each changed net gets a twin in the layout, driven by
# a twin of its gate (a new gate is its own twin), and the register, clock
# gate and macro pins on changed nets move to the twins.
proc is_endpoint {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isSequential]}
}

proc pin_moved {inst iterm} {
    global base_pins
    set key [list [$inst getName] [[$iterm getMTerm] getName]]
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "" : [$net getName]}]
    set base [expr {[dict exists $base_pins $key] ? [dict get $base_pins $key] : ""}]
    expr {$name ne $base}
}

set changed {}
set queue {}
proc mark_outputs {inst} {
    global changed queue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![dict exists $changed [$net getName]]} {
            dict set changed [$net getName] 1
            lappend queue $net
        }
    }
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        mark_outputs $inst
        continue
    }
    if {[dict get $base_cells $name] ne [[$inst getMaster] getName]} {
        utl::error FLW 953 "update_netlist resized $name, which the patch does not carry"
    }
    foreach iterm [$inst getITerms] {
        if {![pin_moved $inst $iterm]} continue
        if {[is_endpoint $inst] && [$iterm isOutputSignal]} {
            utl::error FLW 955 "update_netlist moves output [[$iterm getMTerm] getName] of register or macro $name"
        }
        if {![is_endpoint $inst]} {
            mark_outputs $inst
        }
    }
}
set cone {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [$net getBTerms]]} {
        utl::error FLW 956 "changed net [$net getName] reaches a port, which the patch does not carry"
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            if {![is_endpoint $inst]} {
                dict set cone [$inst getName] 1
            }
        } elseif {![is_endpoint $inst]} {
            mark_outputs $inst
        }
    }
}

# The twin of a changed net: a new net keeps its name, a released one gets
# the suffix _eco.
proc twin_net {name} {
    global changed base_nets
    if {![dict exists $changed $name]} {
        return $name
    }
    expr {[dict exists $base_nets $name] ? "${name}_eco" : $name}
}

proc twin_cell {name} {
    global base_cells
    expr {[dict exists $base_cells $name] ? "${name}_eco" : $name}
}

set lines {}
set referenced {}
set twins 0
foreach name [lsort [dict keys $cone]] {
    set inst [$block findInst $name]
    lappend lines [list cell [twin_cell $name] [[$inst getMaster] getName]]
    if {[dict exists $base_cells $name]} {
        incr twins
    }
}
# New registers are built as they are.
foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]] && [is_endpoint $inst]} {
        lappend lines [list cell [$inst getName] [[$inst getMaster] getName]]
    }
}
dict for {name _} $changed {
    lappend lines [list net [twin_net $name]]
}

# Pins of the cone's gates and new registers, and the register, clock gate
# and macro pins that move to a twin or another net.
foreach inst [$block getInsts] {
    set name [$inst getName]
    set new [expr {![dict exists $base_cells $name]}]
    set in_cone [dict exists $cone $name]
    if {!$in_cone && ![is_endpoint $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set net_name [$net getName]
        if {!$in_cone && !$new} {
            # a kept register, clock gate or macro
            if {![dict exists $changed $net_name] && ![pin_moved $inst $iterm]} continue
        }
        set target [twin_net $net_name]
        lappend lines [list connect [expr {$in_cone ? [twin_cell $name] : $name}] [[$iterm getMTerm] getName] $target]
        if {$target eq $net_name && [dict exists $base_nets $net_name]} {
            dict set referenced $net_name 1
        }
    }
}

# Cells that the new netlist drops, for the record: they stay in the layout.
dict for {name master} $base_cells {
    if {[$block findInst $name] eq "NULL"} {
        lappend lines [list dead $name $master]
    }
}
utl::info FLW 957 "changed cone: [dict size $changed] nets, [dict size $cone] gates ($twins twins of kept gates)"

# Released drivers of the nets the patch reads, three gates deep, so that a
# net that the layout lacks can be made again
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

# Signatures of the released nets that the patch reads, and of the nets its
# copies of released gates read. A released net keeps its function in the
# new netlist, since no gate of its cone changed.
set signed {}
foreach line $lines {
    switch [lindex $line 0] {
        connect { set names [list [lindex $line 3]] }
        driver  { set names [concat [list [lindex $line 1]] [lmap input [lindex $line 5] {lindex $input 1}]] }
        default { set names {} }
    }
    foreach name $names {
        if {[dict exists $base_nets $name] && ![dict exists $changed $name]} {
            dict set signed $name 1
        }
    }
}
set registers {}
foreach name [dict keys $signed] {
    set net [$block findNet $name]
    lappend lines [list signature $name [format %016llx [signatures::net $net]]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            dict set registers [$inst getName] 1
        }
    }
}
# Registers whose next state the patch drives
foreach line $lines {
    if {[lindex $line 0] eq "connect" && [lindex $line 2] eq "D" && [dict exists $base_cells [lindex $line 1]]} {
        dict set registers [lindex $line 1] 1
    }
}
foreach name [dict keys $registers] {
    if {[dict exists $next_states $name]} {
        lappend lines [list register $name [format %016llx [dict get $next_states $name]]]
    }
}

set out [open $::env(ECO_PATCH) w]
puts $out "# gate patch from $::env(ECO_BASE_NETLIST) to $::env(ECO_NETLIST)"
foreach line $lines {
    puts $out $line
}
close $out

set counts {cell 0 net 0 connect 0 dead 0 driver 0 signature 0 register 0}
foreach line $lines {
    dict incr counts [lindex $line 0]
}
utl::info FLW 954 "patch: [dict get $counts cell] cells, [dict get $counts net] nets,\
    [dict get $counts connect] pin connections, [dict get $counts dead] dead cells,\
    [dict get $counts signature] signed nets, [dict get $counts register] registers"
