# ===========================================================================
# clock_branches.tcl : clock branches and their mean arrivals
# ===========================================================================
# A branch is the tree under one tap or one clock gate, and its input is the
# tap's or the gate's clock pin. Delay buffers of the balance stand in a chain
# right ahead of that pin.

# Arrival of the rising clock at a pin, midway between early and late.
proc clock_arrival {pin scene} {
    if {$scene eq ""} {
        with_output_to_variable text [list report_arrival $pin]
    } else {
        with_output_to_variable text [list report_arrival -scene $scene $pin]
    }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Register clock pins under a net, through the buffers of the tree.
proc branch_registers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend found [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc branch_mean {pins scene} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [clock_arrival $pin $scene]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    expr {$count ? $total / $count : ""}
}

# Every branch as {name input_pin register_pins}.
proc clock_branches {} {
    set branches {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match clock_tap_* $name]} {
            set input A
            set output Y
        } elseif {[string match ICG* $master]} {
            set input CLK
            set output GCLK
        } else {
            continue
        }
        set net [[$inst findITerm $output] getNet]
        if {$net eq "NULL"} continue
        set pins [branch_registers $net]
        if {[llength $pins]} {
            lappend branches [list $name $input $pins]
        }
    }
    return $branches
}

# The delay buffers ahead of a branch input, nearest first.
proc delay_chain {name input} {
    set chain {}
    set iterm [[[ord::get_db_block] findInst $name] findITerm $input]
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match clock_delay* [$inst getName]]} break
        lappend chain $inst
        set iterm [$inst findITerm A]
    }
    return $chain
}
