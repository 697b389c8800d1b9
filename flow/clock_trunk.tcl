# ===========================================================================
# clock_trunk.tcl : clock root, balanced trunk and taps before the tree
# ===========================================================================
# A root buffer below the clk pin drives a balanced trunk west and east along
# the corridor in the middle of the core, which ends in eight taps. Each tap
# takes the registers of its eighth of the core's width, and the tree builder
# then builds the leaves under the taps and under the clock gates.

source $::env(PROJECT_DIR)/flow/repair_settings.tcl

# Repair bars SLVT buffers, which the clock path may use.
unset_dont_use [get_lib_cells [concat $::env(CTS_BUF_LIST) $::env(CLOCK_ROOT_CELL) \
    $::env(CLOCK_TRUNK_CELL) $::env(CLOCK_DELAY_BUFFER)]]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set ::core_x0 $core_x0
set ::core_x1 $core_x1
set ::core_y0 [expr {double([$core yMin]) / $dbu}]
set ::core_y1 [expr {double([$core yMax]) / $dbu}]

# ---------------------------------------------------------------------------
# Macro keep-outs
# ---------------------------------------------------------------------------
# The macro row halo is 1 um, and the buffers keep clear of it.
set clearance 1.6
set ::keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::keepouts [list \
        [expr {double([$box xMin]) / $dbu - $clearance}] [expr {double([$box yMin]) / $dbu - $clearance}] \
        [expr {double([$box xMax]) / $dbu + $clearance}] [expr {double([$box yMax]) / $dbu + $clearance}]]
}

# Nearest height to y at which a buffer at x stands clear of every macro, or
# none.
proc clear_height {x y} {
    set candidates [list $y]
    foreach keepout $::keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x > $x0 && $x < $x1} {
            lappend candidates $y0 [expr {$y1 + 0.3}]
        }
    }
    set best ""
    foreach candidate $candidates {
        if {$candidate < $::core_y0 || $candidate > $::core_y1 - 0.6} continue
        set blocked 0
        foreach keepout $::keepouts {
            lassign $keepout x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $candidate + 0.3 > $y0 && $candidate < $y1} {
                set blocked 1
            }
        }
        if {!$blocked && ($best eq "" || abs($candidate - $y) < abs($best - $y))} {
            set best $candidate
        }
    }
    return $best
}

proc free_height {x y} {
    set height [clear_height $x $y]
    if {$height eq ""} {
        utl::error FLW 950 "no free height for a clock buffer at x $x"
    }
    return $height
}

# Nearest free place to (x, y), above or below the macros at x or beside
# them at height y, as {x y}.
proc free_spot {x y} {
    set height [clear_height $x $y]
    set best [list $x $height]
    set best_distance [expr {$height eq "" ? 1e12 : abs($height - $y)}]
    foreach keepout $::keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$y < $y0 || $y > $y1} continue
        foreach candidate [list [expr {$x0 - 0.6}] [expr {$x1 + 0.6}]] {
            if {$candidate < $::core_x0 + 0.6 || $candidate > $::core_x1 - 0.6} continue
            set height [clear_height $candidate $y]
            if {$height eq ""} continue
            set distance [expr {abs($candidate - $x) + abs($height - $y)}]
            if {$distance < $best_distance} {
                set best [list $candidate $height]
                set best_distance $distance
            }
        }
    }
    if {[lindex $best 1] eq ""} {
        utl::error FLW 958 "no free place for a clock buffer near $x $y"
    }
    return $best
}

# Trunk buffers stand where they are put, on a row and site of their own.
# Left movable, legalization after the tree moved the root 29 um from the
# free pin channel beside the clock pin, into which placement had put repair
# buffers.
set ::rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x_origin y_origin
    lappend ::rows [list $y_origin [$row getOrient] $x_origin [[$row getSite] getWidth] [[$row getBBox] xMax]]
}
# Taps and end caps are fixed, and the trunk buffers keep clear of them too.
set ::trunk_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" && ![$inst isFixed]} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::trunk_boxes [list [$box yMin] [$box xMin] [$box xMax]]
}

proc add_buffer {name master_name x y input_net} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 951 "no cell $master_name for the clock trunk"
    }
    set inst [odb::dbInst_create $block $master $name]
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $input_net
        } else {
            $iterm connect $output_net
        }
    }

    # On the nearest row and site clear of the trunk buffers placed before,
    # inside the row's ends
    set x_want [expr {round($x * $dbu)}]
    set row [lindex [lsort -real -index 0 [lmap entry $::rows {
        lassign $entry row_y -> row_x0 -> row_x1
        set outside [expr {max(0, $row_x0 - $x_want, $x_want - $row_x1)}]
        list [expr {abs($row_y - round($y * $dbu)) + $outside}] {*}$entry}]] 0]
    lassign $row -> row_y orient x_origin site_width x_end
    set width [$master getWidth]
    set x_dbu [expr {$x_origin + round(($x_want - $width / 2 - $x_origin) / double($site_width)) * $site_width}]
    set x_dbu [expr {max($x_origin, min($x_dbu, $x_end - $width))}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach box $::trunk_boxes {
            lassign $box box_y box_x0 box_x1
            if {$box_y == $row_y && $x_dbu < $box_x1 && $x_dbu + $width > $box_x0} {
                set x_dbu $box_x1
                set moved 1
            }
        }
    }
    lappend ::trunk_boxes [list $row_y $x_dbu [expr {$x_dbu + $width}]]
    $inst setOrient $orient
    $inst setLocation $x_dbu $row_y
    $inst setPlacementStatus FIRM
    return $output_net
}

# ---------------------------------------------------------------------------
# Clock gate clones
# ---------------------------------------------------------------------------
# Behind one gate of a packer row, 256 registers took a root buffer and three
# levels, which made the gated branches the latest of the tree. Each gate with
# more registers than the cluster size gets a clone for every further cluster,
# found by halving its registers along the longer side, and every gate moves to
# the middle of its own cluster below.
proc split_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 1]
        lappend ys [lindex $load 2]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [split_loads [lrange $sorted $half end] $limit]
}

# Halving by count leaves a register that placement put far from the rest of
# its row in a cluster whose gate stands at the middle of the others: one
# packer register hung 104 um from its gate and was the latest sink. A
# register further than the reach from its cluster's median joins the
# nearest cluster within reach that has room, or starts a cluster of its own.
proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc gather_outliers {groups limit reach} {
    set kept {}
    set centres {}
    set outliers {}
    foreach group $groups {
        set x [median [lmap load $group {lindex $load 1}]]
        set y [median [lmap load $group {lindex $load 2}]]
        set near {}
        foreach load $group {
            if {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y) > $reach} {
                lappend outliers $load
            } else {
                lappend near $load
            }
        }
        if {[llength $near]} {
            lappend kept $near
            lappend centres [list $x $y]
        }
    }

    foreach load [lsort -integer -index 1 $outliers] {
        lassign $load -> x y
        set best -1
        set best_distance $reach
        for {set index 0} {$index < [llength $kept]} {incr index} {
            lassign [lindex $centres $index] centre_x centre_y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$distance <= $best_distance && [llength [lindex $kept $index]] < $limit} {
                set best $index
                set best_distance $distance
            }
        }
        if {$best < 0} {
            lappend kept [list $load]
            lappend centres [list $x $y]
        } else {
            lset kept $best [concat [lindex $kept $best] [list $load]]
        }
    }
    return $kept
}

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]
if {$gate_master eq "NULL"} {
    utl::error FLW 956 "no cell $::env(CLOCK_GATE_CELL) for the clock gates"
}
set cluster $::env(CLOCK_GATE_CLUSTER)
set reach [expr {$::env(CLOCK_GATE_REACH) * [$block getDbUnitsPerMicron]}]
set clones 0
foreach iterm [$clock_net getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    $gate swapMaster $gate_master
    if {$cluster <= 0} continue
    set gated [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach load [$gated getITerms] {
        if {![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        lappend loads [list $load $x $y]
    }
    set groups [gather_outliers [split_loads $loads $cluster] $cluster $reach]
    for {set index 1} {$index < [llength $groups]} {incr index} {
        set name "[$gate getName]_clone_$index"
        set clone [odb::dbInst_create $block $gate_master $name]
        set clone_net [odb::dbNet_create $block ${name}_net]
        $clone_net setSigType CLOCK
        foreach pin [$gate getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || ![$pin isInputSignal]} continue
            [$clone findITerm [[$pin getMTerm] getName]] connect $net
        }
        [$clone findITerm GCLK] connect $clone_net
        foreach load [lindex $groups $index] {
            set load_iterm [lindex $load 0]
            $load_iterm disconnect
            $load_iterm connect $clone_net
        }
        $clone setLocation {*}[$gate getLocation]
        $clone setPlacementStatus PLACED
        incr clones
    }
}
utl::info FLW 957 "$clones clock gate clones of $::env(CLOCK_GATE_CELL) for clusters of $cluster registers"

# ---------------------------------------------------------------------------
# Clock sinks
# ---------------------------------------------------------------------------
# The SRAMs' clock pins leave the net here and join the register tree once it
# is built. Left on, the tree builder gives them a tree of their own that
# arrives well ahead of the registers.
set registers {}
set gates {}
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $iterm
    } else {
        lappend registers $iterm
    }
}
utl::info FLW 952 "[llength $registers] register and [llength $gates] gate clock pins, [llength $::sram_clock_pins] SRAM clock pins held back"

# ---------------------------------------------------------------------------
# Root buffer
# ---------------------------------------------------------------------------
set pin_box  [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set pin_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
# The north metadata bank stands below the pin, so the root and the gate
# roots go to the nearest free place, beside the bank if that is nearer
# than below it. Below it the clk wire took 100 um and 32 fF.
lassign [free_spot $pin_x [expr {$::core_y1 - 1.0}]] root_x root_y
set root_net [add_buffer clock_root $::env(CLOCK_ROOT_CELL) $root_x $root_y $clock_net]
foreach iterm [concat $registers $gates] {
    $iterm disconnect
}

# ---------------------------------------------------------------------------
# Trunk and taps
# ---------------------------------------------------------------------------
# The root drives one buffer in the middle of each half of the core, and each
# of these drives the taps of its half over a balanced wire tree. Taps stand
# at the middles of eight equal slices of the core's width.
set corridor_y  [expr {($::core_y0 + $::core_y1) / 2}]
set core_width  [expr {$core_x1 - $core_x0}]
set tap_count   8
set trunk_nets  [list [$root_net getName]]
set halves {}
foreach side {west east} index {0 1} {
    set x [expr {$core_x0 + (2 * $index + 1) * $core_width / 4}]
    set net [add_buffer clock_trunk_$side $::env(CLOCK_TRUNK_CELL) $x [free_height $x $corridor_y] $root_net]
    lappend trunk_nets [$net getName]
    lappend halves $net
}
set taps {}
for {set index 0} {$index < $tap_count} {incr index} {
    set x [expr {$core_x0 + (2 * $index + 1) * $core_width / (2 * $tap_count)}]
    set half [lindex $halves [expr {2 * $index / $tap_count}]]
    lappend taps [add_buffer clock_tap_$index $::env(CLOCK_TRUNK_CELL) $x [free_height $x $corridor_y] $half]
}

# Each register goes to the tap of its slice.
set tap_loads [lrepeat $tap_count 0]
foreach iterm $registers {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set slice [expr {int(($x - $core_x0) / $core_width * $tap_count)}]
    set slice [expr {max(0, min($tap_count - 1, $slice))}]
    $iterm connect [lindex $taps $slice]
    lset tap_loads $slice [expr {[lindex $tap_loads $slice] + 1}]
}
utl::info FLW 953 "clock taps carry [join $tap_loads {, }] registers"

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
# The tree builder balances each listed net alone, so a gate hung on a tap
# would start its own tree a whole tap tree late. The gates instead take the
# clock from two gate roots beside the root, one for each half, through a
# slice buffer and a gate tap at the middle of up to eight gates of one
# slice. Driven straight from the roots
# through a feed buffer each, the far gates of each half saw over 320 ps of
# slew, and one tap for all 17 gates of a slice took 80 ps. Every gate first
# moves to the middle of its registers, so that its tree starts where its
# loads are.
set gate_nets {}
# The gate roots stand on rows of their own below the root. Beside it on one
# row, the three buffers drew 173 uA from one rail end and set the worst
# static drop.
foreach side {west east} offset {-2.0 2.0} drop {0.54 1.08} {
    lassign [free_spot [expr {$root_x + $offset}] [expr {$root_y - $drop}]] x y
    lappend gate_nets [add_buffer clock_gate_$side $::env(CLOCK_TRUNK_CELL) $x $y $clock_net]
}

set slice_gates [lrepeat $tap_count {}]
foreach iterm $gates {
    set inst [$iterm getInst]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count} {
        lassign [free_spot [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] x y
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set slice [expr {max(0, min($tap_count - 1, int(($x - $core_x0) / $core_width * $tap_count)))}]
    lset slice_gates $slice [concat [lindex $slice_gates $slice] [list $iterm]]
}

# A gate root drives one slice buffer in each slice of its half, as the
# trunk drives its taps. Hung straight on a gate root, the 40 gate taps of
# the clones made one net of 250 um and 280 ps.
set gate_tap_load $::env(CLOCK_GATE_TAP_LOAD)
for {set slice 0} {$slice < $tap_count} {incr slice} {
    set members {}
    foreach iterm [lindex $slice_gates $slice] {
        lassign [[$iterm getInst] getLocation] x y
        lappend members [list $iterm $x $y]
    }
    if {![llength $members]} continue

    set groups [split_loads $members $gate_tap_load]
    set centres {}
    foreach group $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $group {
            set sum_x [expr {$sum_x + double([lindex $member 1]) / $dbu}]
            set sum_y [expr {$sum_y + double([lindex $member 2]) / $dbu}]
        }
        lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach centre $centres {
        set sum_x [expr {$sum_x + [lindex $centre 0]}]
        set sum_y [expr {$sum_y + [lindex $centre 1]}]
    }
    set x [expr {$sum_x / [llength $centres]}]
    set root [lindex $gate_nets [expr {2 * $slice / $tap_count}]]
    lassign [free_spot $x [expr {$sum_y / [llength $centres]}]] x y
    set slice_net [add_buffer clock_gate_slice_$slice $::env(CLOCK_TRUNK_CELL) $x $y $root]
    lappend trunk_nets [$slice_net getName]

    set index 0
    foreach group $groups centre $centres {
        lassign $centre x y
        lassign [free_spot $x $y] x y
        set tap_net [add_buffer clock_gate_tap_${slice}_$index $::env(CLOCK_TRUNK_CELL) $x $y $slice_net]
        foreach member $group {
            [lindex $member 0] connect $tap_net
        }
        incr index
    }
    utl::info FLW 955 "gate slice $slice drives [llength $groups] gate taps of [llength $members] clock gates"
}
foreach net $gate_nets {
    lappend trunk_nets [$net getName]
}

# ---------------------------------------------------------------------------
# Trunk routing rule
# ---------------------------------------------------------------------------
# M6 and M7 take only the widths of their width table (32, 160, 288 nm and
# up), and metal wider than 32 nm needs 72 nm of spacing. At twice the width
# (64 nm), the router tapered the whole trunk to the default width.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}
set ::clock_trunk_nets $trunk_nets
if {[info exists ::env(TRUNK_LAYERS_TCL)]} {
    source $::env(TRUNK_LAYERS_TCL)
}

# ---------------------------------------------------------------------------
# Tree builder settings
# ---------------------------------------------------------------------------
# Gated nets need their own trees, since the builder leaves every net that is
# not listed as it stands.
set tree_nets {}
foreach net $taps {
    lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend tree_nets [$gated getName]
        }
    }
}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets \
    -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_size $::env(CLOCK_LEAF_SINKS) \
    -max_slew $::env(CLOCK_MAX_SLEW) \
    -max_skew $::env(CLOCK_MAX_SKEW)]
utl::info FLW 954 "tree built on [llength $tree_nets] nets"
