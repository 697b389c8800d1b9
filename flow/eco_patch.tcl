# ===========================================================================
# eco_patch.tcl : functional gate patch on the routed database
# ===========================================================================
# No cell of the start database is moved, resized or removed, and no net of
# the start changes its driver. The changed logic is built beside the kept
# logic on nets of its own (tools/eco_patch.tcl says why), the register and
# macro pins move to it, and the fill around the new cells is placed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_source.odb 6_0_eco_source.sdc
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/repair_settings.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------
set new_cells {}
set new_nets {}
set connections {}
set dead_cells {}
set drivers {}
set signatures {}
set next_states {}
set file [open $::env(ECO_PATCH)]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    switch [lindex $line 0] {
        cell    { dict set new_cells [lindex $line 1] [lindex $line 2] }
        net     { lappend new_nets [lindex $line 1] }
        connect { lappend connections [lrange $line 1 3] }
        dead    { lappend dead_cells [lindex $line 1] }
        driver  { dict set drivers [lindex $line 1] [lrange $line 2 end] }
        signature { dict set signatures [lindex $line 1] [lindex $line 2] }
        register  { dict set next_states [lindex $line 1] [lindex $line 2] }
        default { utl::error FLW 961 "unknown patch line: $line" }
    }
}
close $file
utl::info FLW 962 "patch: [dict size $new_cells] cells, [llength $new_nets] nets,\
    [llength $connections] pin connections, [llength $dead_cells] dead cells"

foreach name [dict keys $new_cells] {
    if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 963 "the start database already holds a cell $name"
    }
}
foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 964 "the start database already holds a net $name"
    }
}

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

set before {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [$inst getName]]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set wiring {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set wiring [$net getName] [net_pins $net]
    }
}

# ---------------------------------------------------------------------------
# Released nets in the layout
# ---------------------------------------------------------------------------
# Placement repair keeps a net's name, but not always its function: it moved
# inverters and gave a name to the other side (one net of release 1.1), and
# it may store a register inverted. The layout's signature of each released
# net that the patch reads is compared with the released one, and a net that
# differs is made again from copies of its released gates. A register whose
# next state is the complement of the released one is stored inverted, which
# the patch does not carry.
source $::env(PROJECT_DIR)/flow/net_signatures.tcl
set differing {}
dict for {name signature} $signatures {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[format %016llx [signatures::net $net]] ne $signature} {
        dict set differing $name 1
        utl::info FLW 986 "net $name differs from the released one"
    }
}
dict for {name signature} $next_states {
    set data [[$block findInst $name] findITerm D]
    set value [signatures::net [$data getNet]]
    if {[format %016llx $value] eq $signature} continue
    if {[format %016llx [expr {~$value & 0xFFFFFFFFFFFFFFFF}]] eq $signature} {
        utl::error FLW 987 "register $name is stored inverted in the layout"
    }
    utl::error FLW 988 "the next state of register $name differs from the released one"
}
utl::info FLW 989 "[dict size $signatures] released nets and [dict size $next_states] registers compared,\
    [dict size $differing] nets differ"

# Nets with loads and no driver in the start, which the patch must not add to
proc net_drive {net} {
    set drivers 0
    set loads 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    list $drivers $loads
}

set undriven_start {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    lassign [net_drive $net] drives loads
    if {$drives == 0 && $loads > 0} {
        dict set undriven_start [$net getName] 1
    }
}
utl::info FLW 985 "[dict size $undriven_start] nets with loads and no driver in the start"

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# Nets the layout lacks
# ---------------------------------------------------------------------------
# Repair in the release flow renamed or rebuilt some gates of the synthesized
# netlist. A net of the patch that the layout lacks is driven by a copy of
# the released gate, made from the nets that the layout still has.
set added_cells {}

proc layout_net {name} {
    global block db drivers added_cells signatures differing new_nets
    set net [$block findNet $name]
    set copy_name $name
    if {$net ne "NULL" && [lsearch -exact $new_nets $name] >= 0} {
        return $net
    }
    if {$net ne "NULL"} {
        if {![dict exists $signatures $name]} {
            utl::error FLW 990 "the patch reads net $name, which it gives no signature"
        }
        if {![dict exists $differing $name]} {
            return $net
        }
        set copy_name ${name}_released
        set net [$block findNet $copy_name]
        if {$net ne "NULL"} {
            return $net
        }
    }
    if {![dict exists $drivers $name]} {
        utl::error FLW 965 "net $name is neither in the layout nor driven by a released gate of the patch"
    }
    lassign [dict get $drivers $name] gate master_name output inputs
    set copy [odb::dbInst_create $block [$db findMaster $master_name] "eco_copy_$gate"]
    lappend added_cells $copy
    set net [odb::dbNet_create $block $copy_name]
    [$copy findITerm $output] connect $net
    foreach input $inputs {
        lassign $input pin input_net
        [$copy findITerm $pin] connect [layout_net $input_net]
    }
    utl::info FLW 966 "net $name made again by a copy of $gate ($master_name)"
    return $net
}

# ---------------------------------------------------------------------------
# New cells and connections
# ---------------------------------------------------------------------------
# New flops become their scan twins at once, as in the floorplan step.
set new_flops {}
foreach name [dict keys $new_cells] {
    set master_name [dict get $new_cells $name]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        set master_name SDFHx${drive}_ASAP7_75t_${flavour}
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 967 "no cell $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend added_cells $inst
    if {[string match SDFH* $master_name]} {
        lappend new_flops $inst
    }
}
foreach name $new_nets {
    odb::dbNet_create $block $name
}

# The patch's outputs drive its own new nets alone: it leaves every net of
# the start with the driver that it has. The clock pin of a new flop is
# joined to a leaf of the tree later.
# The clock tree step cloned clock gates for far clusters of their
# registers. A clone shares every input with its gate, so an input that the
# patch moves on a gate moves on its clones too.
set clones {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)_clone_\d+$} [$inst getName] -> gate_name]} {
        dict lappend clones $gate_name $inst
    }
}

set moved_pins 0
set clone_pins 0
foreach connection $connections {
    lassign $connection inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 968 "the patch moves a pin of $inst_name, which the layout lacks"
    }
    if {[lsearch -exact $new_flops $inst] >= 0 && $pin eq "CLK"} continue
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    if {[$iterm isOutputSignal]} {
        if {[lsearch -exact $new_nets $net_name] < 0} {
            utl::error FLW 979 "the patch drives $net_name, which is not one of its new nets"
        }
        set net [$block findNet $net_name]
    } else {
        set net [layout_net $net_name]
    }
    $iterm connect $net
    if {![dict exists $new_cells $inst_name]} {
        incr moved_pins
        if {[$iterm isInputSignal] && [dict exists $clones $inst_name]} {
            foreach clone [dict get $clones $inst_name] {
                if {[$clone getMaster] ne [$inst getMaster]} continue
                set clone_iterm [$clone findITerm $pin]
                $clone_iterm disconnect
                $clone_iterm connect $net
                incr clone_pins
            }
        }
    }
}

# No net may have two drivers, and no net may be left with loads and no
# driver that had one before the patch.
set undriven {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    lassign [net_drive $net] count loads
    if {$count > 1} {
        utl::error FLW 983 "net [$net getName] has $count drivers after the patch"
    }
    if {$count == 0 && $loads > 0 && ![dict exists $undriven_start [$net getName]]} {
        lappend undriven [$net getName]
    }
}
if {[llength $undriven] > 0} {
    utl::error FLW 984 "[llength $undriven] nets have loads and lost their driver in the patch: [lrange $undriven 0 9]"
}

# A kept net that feeds many new gates would carry their load on a driver
# sized for its own (an OR3x1 of release 1.1 took 30 new loads, and its slew
# reached 0.36 ns against the 0.32 ns limit). Where the driver is of the
# smallest drive, those loads are moved behind a buffer of their own, so that
# the kept net gains one pin. Buffering every kept net with four new loads
# or more cost 5 ps of setup on release 1.1.
set shared_loads {}
foreach inst $added_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $wiring [$net getName]]
            && [$net getSigType] eq "SIGNAL"} {
            dict lappend shared_loads [$net getName] $iterm
        }
    }
}
set load_buffer [$db findMaster $::env(ECO_LOAD_BUFFER)]
set buffered 0
dict for {name iterms} $shared_loads {
    if {[llength $iterms] < $::env(ECO_SHARED_LOADS)} continue
    set driver_master ""
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_master [[[$iterm getInst] getMaster] getName]
        }
    }
    if {![regexp {x(1|p\d+)_ASAP7} $driver_master]} continue
    set buffer [odb::dbInst_create $block $load_buffer "eco_load_buffer_$buffered"]
    lappend added_cells $buffer
    set buffered_net [odb::dbNet_create $block "${name}_eco_loads"]
    [$buffer findITerm A] connect [$block findNet $name]
    [$buffer findITerm Y] connect $buffered_net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $buffered_net
    }
    incr buffered
}
utl::info FLW 994 "$buffered kept nets give their new loads a buffer"

# Dead gates keep their wiring, so that no input of the layout is left
# floating: their nets feed the released logic of the layout alone.
set dead_found 0
foreach name $dead_cells {
    if {[$block findInst $name] ne "NULL"} {
        incr dead_found
    }
}
utl::info FLW 969 "[llength $added_cells] cells added, $moved_pins pins of kept cells moved\
    ($clone_pins more on clock gate clones),\
    [llength $dead_cells] dead gates ($dead_found in the layout) left in place"

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each new cell starts at the mean of the kept cells that it joins, over
# nets of fewer than 50 pins. Cells joined to new cells alone follow those.
set targets {}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] >= 50} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[lsearch -exact $added_cells $neighbour] >= 0} {
                    if {![dict exists $targets $neighbour]} continue
                    lassign [dict get $targets $neighbour] x y
                } else {
                    lassign [centre $neighbour] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set targets $inst [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                                         [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
        }
    }
}
foreach inst $added_cells {
    if {![dict exists $targets $inst]} {
        utl::error FLW 970 "[$inst getName] joins no placed cell"
    }
    lassign [dict get $targets $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Kept cells are locked while the new ones are legalized into free sites.
# Only the cells in MOVABLE may move; every other placed cell is locked for
# the legalization and placed again after it.
proc legalize_only {movable} {
    global block
    set free {}
    foreach inst $movable {
        dict set free [$inst getName] 1
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

legalize_only $added_cells

set largest 0
foreach inst $added_cells {
    lassign [dict get $targets $inst] x y
    set location [$inst getLocation]
    set step [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    set largest [expr {max($largest, $step)}]
}
utl::info FLW 971 "new cells legalized at most [format %.2f [expr {double($largest) / [$block getDbUnitsPerMicron]}]] um from their targets"

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
# A leaf is ungated when only buffers and inverters lie between it and the
# clock port.
set clock_port_net [[$block findBTerm clk] getNet]
set leaf_gating {}

proc ungated {net} {
    global leaf_gating clock_port_net
    if {[dict exists $leaf_gating [$net getName]]} {
        return [dict get $leaf_gating [$net getName]]
    }
    set current $net
    set result 0
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$current eq $clock_port_net} {
            set result 1
            break
        }
        set driver ""
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} break
        set current [[$driver findITerm A] getNet]
        if {$current eq "NULL"} break
    }
    dict set leaf_gating [$net getName] $result
    return $result
}

set sinks {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
        lappend sinks $inst
    }
}

proc nearest {inst candidates} {
    lassign [centre $inst] x y
    set best ""
    set best_distance 0
    foreach candidate $candidates {
        lassign [centre $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

foreach flop $new_flops {
    set candidates {}
    foreach sink $sinks {
        set leaf [[$sink findITerm CLK] getNet]
        if {$leaf ne "NULL" && [ungated $leaf]} {
            lappend candidates $sink
        }
    }
    set sink [nearest $flop $candidates]
    set leaf [[$sink findITerm CLK] getNet]
    [$flop findITerm CLK] connect $leaf
    utl::info FLW 972 "[$flop getName] clocked from leaf [$leaf getName], beside [$sink getName]"
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Chains are walked from their scan inputs through cells of one signal input
# and one output, which the hold repair of the shift paths put there.
proc single_stage {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

set chain_flops {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set members {}
    set pending [list [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend members $inst
                lappend pending [[$inst findITerm QN] getNet]
            } elseif {[single_stage [$inst getMaster]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    dict set chain_flops $chain $members
}
utl::info FLW 978 "scan chain lengths: [lmap members [dict values $chain_flops] {llength $members}]"

# A new flop joins a shortest chain, so that lengths still differ by one at
# most, just ahead of that chain's flop nearest to it. It takes its scan
# enable from the same branch of the enable's buffer tree.
foreach flop $new_flops {
    set shortest [tcl::mathfunc::min {*}[lmap members [dict values $chain_flops] {llength $members}]]
    set candidates {}
    dict for {chain members} $chain_flops {
        if {[llength $members] == $shortest} {
            lappend candidates {*}$members
        }
    }
    set successor [nearest $flop $candidates]
    dict for {chain members} $chain_flops {
        if {[lsearch -exact $members $successor] >= 0} {
            dict lappend chain_flops $chain $flop
            break
        }
    }
    [$flop findITerm SE] connect [[$successor findITerm SE] getNet]
    set scan_in [$successor findITerm SI]
    set chain_net [$scan_in getNet]
    $scan_in disconnect
    [$flop findITerm SI] connect $chain_net
    $scan_in connect [[$flop findITerm QN] getNet]
    utl::info FLW 973 "[$flop getName] stitched into chain $chain ahead of [$successor getName]"
}

# ---------------------------------------------------------------------------
# Timing of the patch
# ---------------------------------------------------------------------------
# The patch carries the cells that synthesis chose on its own estimate of
# the wires, and twins of gates that placement repair had buffered, rebuilt
# and made faster. Repair runs on the patch alone, every kept cell and net
# being marked untouchable. Setup repair took back each of its steps while
# hold was timed, since every step cost hold slack at some kept end, so hold
# checks are left out of this session for setup repair and put back for
# hold repair.
set kept_objects {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept_objects $inst
    }
}
foreach net [$block getNets] {
    if {[dict exists $wiring [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept_objects $net
    }
}
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

set hold_ends [all_registers]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend hold_ends [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
}
set_false_path -hold -to $hold_ends
set_opt_config -close_reachable 1 -effort high
for {set round 0} {$round < 2} {incr round} {
    repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_last_gasp -skip_placing_again -copy_registers off
}
set_opt_config -close_reachable 0 -effort normal
unset_path_exceptions -hold -to $hold_ends
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves -skip_last_gasp \
    -skip_placing_again -copy_registers off
foreach object $kept_objects {
    $object setDoNotTouch 0
}

set patch_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend patch_cells $inst
    }
}
legalize_only $patch_cells

set repaired {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [lsearch -exact $added_cells $inst] < 0} {
        lappend repaired [$inst getName]
    }
}
utl::info FLW 991 "repair of the patch added [llength $repaired] cells"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
foreach flop $new_flops {
    foreach pin {D SI} {
        set sta_pin [get_pins "[$flop getName]/$pin"]
        utl::info FLW 977 "[$flop getName]/$pin: setup slack [get_property $sta_pin slack_max],\
            hold slack [get_property $sta_pin slack_min]"
    }
}

# ---------------------------------------------------------------------------
# Touched nets
# ---------------------------------------------------------------------------
# Nets that gained or lost a pin, with every net of a new cell
set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched $name]} continue
    if {![dict exists $wiring $name] || [dict get $wiring $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
# Touched nets that had no wire on the trunk's layers route below them. In
# release 1.3 a scan link of the patch ran 43 um beside the east gate root
# on M6 and added 1.5 ps of skew.
set trunk_layers {}
foreach name {M6 M7} {
    dict set trunk_layers [[[[ord::get_db] getTech] findLayer $name] getNumber] 1
}
set low_nets {}
foreach net [dict values $touched] {
    set wire [$net getWire]
    set upper 0
    if {$wire ne "NULL"} {
        set shape [odb::dbShape]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia] && [dict exists $trunk_layers [[$shape getTechLayer] getNumber]]} {
                set upper 1
                break
            }
        }
        odb::dbWire_destroy $wire
    }
    if {!$upper && [$net getSigType] ne "CLOCK"} {
        lappend low_nets [$net getName]
    }
}
utl::info FLW 974 "[dict size $touched] nets touched by the patch"
source $::env(ECO_LAYERS_TCL)
utl::info FLW 1026 "[llength $low_nets] touched nets kept to $::env(ECO_LOW_LAYERS)"

global_route -end_incremental

# ---------------------------------------------------------------------------
# Held clock wiring
# ---------------------------------------------------------------------------
# The detailed router rips up and reroutes neighbours of the touched nets,
# clock nets and the trunk's non-default-rule nets among them; wire type and
# dont_touch do not stop it. In the release-1.1 ECO it left non-rectangular
# M7 shapes on a rerouted trunk net. Each clock net that the patch did not
# touch is therefore held: its wire is detached and its shapes stand as
# special wires, which the router keeps as obstacles and never reroutes.
# After the route the special wires go and the kept wire is attached again.
proc hold_clock_wiring {touched} {
    global block
    set held_clock {}
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [dict exists $touched [$net getName]] || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        lappend held_clock $net $wire
    }
    utl::info FLW 996 "[expr {[llength $held_clock] / 2}] untouched clock nets held as special wiring during the route"
    return $held_clock
}

proc release_clock_wiring {held_clock} {
    foreach {net wire} $held_clock {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        if {[$net getWire] ne "NULL"} {
            utl::error FLW 997 "the router wired held net [$net getName]"
        }
        $wire attach $net
        $net clearSpecial
    }
}

set held_clock [hold_clock_wiring $touched]

# ---------------------------------------------------------------------------
# Detailed route and fill
# ---------------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
release_clock_wiring $held_clock

# ---------------------------------------------------------------------------
# Threshold swaps on the routed layout
# ---------------------------------------------------------------------------
# The new gates load kept nets that repair may not buffer, and the routed
# patch is slower than its placement estimate. On extracted wires, each
# combinational cell of a path under the routed setup margin takes its SLVT
# twin, which has the same footprint and pins, so no wire changes. Kept
# cells swapped so count as resized in the frozen figures.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco_patch.spef
read_spef $::env(RESULTS_DIR)/7_eco_patch.spef
set swapped {}
for {set round 0} {$round < 4} {incr round} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $::env(ECO_ROUTED_SETUP_MARGIN)] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [$block findInst [get_full_name [get_property $pin instance]]]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            if {[regexp {^(\w+)_ASAP7_75t_(L|R)$} [$master getName] -> function]} {
                dict set candidates [$inst getName] $function
            }
        }
    }
    if {[dict size $candidates] == 0} break
    dict for {name function} $candidates {
        set inst [$block findInst $name]
        set twin [$db findMaster ${function}_ASAP7_75t_SL]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
            lappend swapped $name
        }
    }
    utl::info FLW 992 "round $round: [dict size $candidates] cells on late paths made SLVT, worst slack [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
}
set kept_swapped 0
foreach name $swapped {
    if {[dict exists $before $name]} {
        incr kept_swapped
    }
}
utl::info FLW 993 "[llength $swapped] cells made SLVT on the routed layout, $kept_swapped of them kept cells"

# ---------------------------------------------------------------------------
# Sizing of the patch on the routed layout
# ---------------------------------------------------------------------------
# Threshold swaps end where every cell of a late path is SLVT already: in
# run 25 a path through 14 patch gates stayed at -17.9 ps in this session's
# timing and read +0.4 ps at sign-off. Setup repair then sizes the patch's
# own cells on the extracted wires, with every kept cell and net
# untouchable, and adds no buffer. Resized cells are legalized among locked
# neighbours, their nets are routed again with the untouched clock wiring
# held, and the layout is extracted anew. Threshold swaps keep footprint
# and pins, so their nets keep their wires.
proc cell_function {master} {
    if {[regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} $master -> function]} {
        return $function
    }
    return $master
}

set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$worst < $::env(ECO_ROUTED_SETUP_MARGIN)} {
    set patch_masters {}
    set kept_objects {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match FILLER* $name]} continue
        if {[dict exists $before $name]} {
            if {![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend kept_objects $inst
            }
        } else {
            dict set patch_masters $name [[$inst getMaster] getName]
        }
    }
    foreach net [$block getNets] {
        if {[dict exists $wiring [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend kept_objects $net
        }
    }
    repair_timing -setup -setup_margin $::env(ECO_ROUTED_SETUP_MARGIN) -skip_cell_moves -skip_placing_again \
        -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -skip_remap -skip_last_gasp -copy_registers off
    foreach object $kept_objects {
        $object setDoNotTouch 0
    }

    set resized {}
    set swapped_only 0
    dict for {name master} $patch_masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 1021 "routed sizing removed patch cell $name"
        }
        set now [[$inst getMaster] getName]
        if {$now eq $master} continue
        if {[cell_function $now] eq [cell_function $master]} {
            incr swapped_only
        } else {
            lappend resized $inst
        }
    }
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] && ![dict exists $patch_masters [$inst getName]]
            && ![string match FILLER* [$inst getName]]} {
            utl::error FLW 1022 "routed sizing added cell [$inst getName]"
        }
    }
    utl::info FLW 1023 "routed sizing: [llength $resized] patch cells resized, $swapped_only given another threshold"

    if {[llength $resized]} {
        global_route -start_incremental
        legalize_only $resized
        set rerouted {}
        foreach inst $resized {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set rerouted [$net getName] $net
                }
            }
        }
        foreach net [dict values $rerouted] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        set held_clock [hold_clock_wiring $rerouted]
        detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_sizing_drc.rpt -verbose 1
        release_clock_wiring $held_clock
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $::env(RESULTS_DIR)/7_eco_patch.spef
        read_spef $::env(RESULTS_DIR)/7_eco_patch.spef
        utl::info FLW 1024 "[dict size $rerouted] nets of resized patch cells routed again"
    }
    utl::info FLW 1025 "worst slack after routed sizing [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
set added 0
set resized 0
set moved 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* $name]} continue
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    dict set kept $name 1
    lassign [dict get $before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation]} {
        incr moved
    }
}
set removed [expr {[dict size $before] - [dict size $kept]}]
utl::info FLW 975 "cells: $added added, $removed removed, $resized resized, $moved moved, fill aside"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
