# ===========================================================================
# bus_plan_nets.tcl : bus plan tables and the nets of each segment
# ===========================================================================

# The plan's simple tables, each as a list of rows of cell texts. Column
# edges come from the border line, and a row whose first cell is empty
# continues the row above it.
proc read_tables {path} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file

    set tables {}
    set index 0
    while {$index < [llength $lines]} {
        set line [lindex $lines $index]
        incr index
        if {![regexp {^=+( +=+)+\s*$} $line]} continue

        set spans {}
        foreach run [regexp -all -inline -indices {=+} $line] {
            lappend spans $run
        }
        set rows {}
        set borders 1
        while {$index < [llength $lines] && $borders < 3} {
            set text [lindex $lines $index]
            incr index
            if {[regexp {^=+( +=+)+\s*$} $text]} {
                incr borders
                continue
            }
            if {[string trim $text] eq ""} continue
            set cells {}
            for {set column 0} {$column < [llength $spans]} {incr column} {
                set start [lindex $spans $column 0]
                set end [expr {$column + 1 < [llength $spans] ? [lindex $spans [expr {$column + 1}] 0] - 1 : "end"}]
                lappend cells [string trim [string map {`` ""} [string range $text $start $end]]]
            }
            if {[lindex $cells 0] eq "" && [llength $rows]} {
                set previous [lindex $rows end]
                set joined {}
                foreach old $previous new $cells {
                    lappend joined [string trim "$old $new"]
                }
                lset rows end $joined
            } else {
                lappend rows $cells
            }
        }
        lappend tables $rows
    }
    return $tables
}

# The table whose header row begins with these cells, as a list of dicts.
proc plan_table {tables header} {
    foreach rows $tables {
        set names [lindex $rows 0]
        if {[lrange $names 0 [expr {[llength $header] - 1}]] ne $header} continue
        set records {}
        foreach row [lrange $rows 1 end] {
            set record {}
            foreach name $names cell $row {
                dict set record $name $cell
            }
            lappend records $record
        }
        return $records
    }
    return {}
}

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc sequential {master} {
    expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

# A register pattern names the bits of a register (u_unit.name[3]) or,
# with a wildcard, every register and macro below a unit (u_unit.*).
proc register_match {pattern name} {
    expr {[string match $pattern $name] || [string match "$pattern\\\[*" $name]}
}

# Registers and macros by plain name, for the patterns of the plan.
proc index_registers {} {
    set ::sequential_insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[sequential [$inst getMaster]]} {
            lappend ::sequential_insts [list [plain_name $inst] $inst]
        }
    }
}

proc registers {pattern} {
    set found {}
    foreach entry $::sequential_insts {
        if {[register_match $pattern [lindex $entry 0]]} {
            lappend found [lindex $entry 1]
        }
    }
    return $found
}

proc ports {name} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bterm_name [$bterm getName]
        if {$bterm_name eq $name || [string match "$name\\\[*" $bterm_name]} {
            lappend found $bterm
        }
    }
    return $found
}

# Nets of a segment: those on a path from its start registers or ports to
# its end registers or ports through logic alone. Scan and clock pins are
# no part of a bus.
set ::skipped_pins {CLK SE SI clk}

proc segment_nets {from to} {
    set starts {}
    foreach item [split $from ","] {
        set item [string trim $item]
        foreach bterm [ports $item] {
            if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
                lappend starts [$bterm getNet]
            }
        }
        foreach inst [registers $item] {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend starts [$iterm getNet]
                }
            }
        }
    }
    set end_patterns {}
    set end_ports {}
    foreach item [split $to ","] {
        set item [string trim $item]
        if {[llength [ports $item]]} {
            lappend end_ports $item
        } else {
            lappend end_patterns $item
        }
    }

    # Forward through logic, keeping the net that led to each net
    set before {}
    set ends {}
    set pending $starts
    set seen {}
    foreach net $starts {
        dict set seen [$net getId] $net
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[sequential [$inst getMaster]]} {
                if {[[$iterm getMTerm] getName] in $::skipped_pins} continue
                set name [plain_name $inst]
                foreach pattern $end_patterns {
                    if {[register_match $pattern $name]} {
                        dict set ends [$net getId] $net
                    }
                }
                continue
            }
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                set next [$out getNet]
                dict lappend before [$next getId] $net
                if {![dict exists $seen [$next getId]]} {
                    dict set seen [$next getId] $next
                    lappend pending $next
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "OUTPUT"} continue
            foreach name $end_ports {
                if {[$bterm getName] eq $name || [string match "$name\\\[*" [$bterm getName]]} {
                    dict set ends [$net getId] $net
                }
            }
        }
    }

    # Back from the nets that reach an end
    set kept {}
    set pending [dict values $ends]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $kept [$net getId]]} continue
        dict set kept [$net getId] $net
        if {[dict exists $before [$net getId]]} {
            lappend pending {*}[dict get $before [$net getId]]
        }
    }
    dict values $kept
}

# Layer names of a plan entry: "M4 to M7" or a list such as "M4, M6".
proc layer_list {text} {
    if {[regexp {^M(\d+) to M(\d+)$} $text -> first last]} {
        set layers {}
        for {set level $first} {$level <= $last} {incr level} {
            lappend layers M$level
        }
        return $layers
    }
    regexp -all -inline {M\d+} $text
}
