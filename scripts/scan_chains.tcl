# ===========================================================================
# scan_chains.tcl : scan chain lengths and polarity from the layout
# ===========================================================================

foreach lef $::env(LAYOUT_LEF_FILES) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Cells with one signal input and one signal output are followed through;
# inverters flip the polarity of the chain.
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

proc inverting {master} {
    regexp {^(INV|CKINV)} [$master getName]
}

# Scan inputs and output ports on a net, through buffers and inverters.
# Each entry is {flop INST PARITY} or {port NAME PARITY}.
proc scan_loads {net parity} {
    set found {}
    set pending [list [list $net $parity]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry current current_parity
        if {[dict exists $seen [$current getId]]} continue
        dict set seen [$current getId] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $current_parity]
            } elseif {[single_stage $master]} {
                set next_parity [expr {$current_parity ^ [inverting $master]}]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [list [$out getNet] $next_parity]
                    }
                }
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName] $current_parity]
            }
        }
    }
    return $found
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
set failures 0
set plusargs {}
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set port "scan_in\[$chain\]"
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "FAIL chain $chain: no net on $port"
        incr failures
        continue
    }
    set net [$bterm getNet]
    set parity 0
    set length 0
    set end ""
    while {1} {
        set loads [scan_loads $net $parity]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $flops] == 1} {
            lassign [lindex $flops 0] -> inst parity
            # The scan flop drives only QN, the complement of what it holds.
            set parity [expr {$parity ^ 1}]
            incr length
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set end "QN of [$inst getName] unconnected"
                break
            }
            continue
        }
        if {[llength $flops] > 1} {
            set end "fork into [llength $flops] scan inputs"
        } else {
            set out [lsearch -exact -inline -index 1 $ports "scan_out\[$chain\]"]
            if {$out ne ""} {
                set parity [lindex $out 2]
                set end ok
            } else {
                set end "no scan input and no scan_out\[$chain\] after the last flop"
            }
        }
        break
    }
    if {$end ne "ok"} {
        puts "FAIL chain $chain: $end after $length flops"
        incr failures
        continue
    }
    puts [format "chain %d: %d flops, %s" $chain $length [expr {$parity ? "inverting" : "not inverting"}]]
    lappend plusargs "+length$chain=$length" "+invert$chain=$parity"
    incr stitched $length
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$stitched != $scan_flops} {
    puts "FAIL chains hold $stitched of $scan_flops scan flops"
    incr failures
}

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
# A gate whose test enable does not come from scan_en stops its flops in
# shift. The simulation shows the broken chain; this names the gate.
proc from_scan_enable {net} {
    set parity 0
    for {set step 0} {$step < 100} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return [expr {$parity == 0}]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![single_stage $master]} {
            return 0
        }
        set parity [expr {$parity ^ [inverting $master]}]
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

set gates 0
set closed {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![from_scan_enable $net]} {
        lappend closed [string map {\\ ""} [$inst getName]]
    }
}
puts "clock gates: $gates, [llength $closed] with a test enable not driven by scan_en [lrange $closed 0 3]"

if {$failures} {
    exit 1
}
set file [open $::env(SCAN_PLUSARGS) w]
puts $file [join $plusargs "\n"]
close $file
puts "scan chains: $stitched flops in $chains chains"
