# ===========================================================================
# clock_sinks.tcl : clock arrivals at the sinks and the port registers
# ===========================================================================
# Shared by the clock report and the port register trim. A sink's arrival is
# taken midway between its early and late arrival, so the derates cancel,
# and SRAM clock pins count as sinks. Clock gates are no sinks: what counts
# is the registers behind them.

# Midway and late arrival of the rising clock at a pin, or {} for none.
proc sink_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [list [expr {($early + $late) / 2.0}] $late]
    }
    return {}
}

# Arrivals of every register clock pin. Returns a dict with the arrivals
# (pin name to midway and late arrival), the pins that no clock reaches and
# the count of SRAM clock pins.
proc sink_arrivals {} {
    set arrivals {}
    set unclocked {}
    set macro_sinks 0
    foreach pin [all_registers -clock_pins] {
        set inst [$pin instance]
        set gate 0
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {$gate} continue
        set times [sink_arrival $pin]
        if {![llength $times]} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        dict set arrivals [get_full_name $pin] $times
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            incr macro_sinks
        }
    }
    dict create arrivals $arrivals unclocked $unclocked macro_sinks $macro_sinks
}

# Mean midway arrival over a dict of arrivals.
proc sink_mean {arrivals} {
    set sum 0.0
    dict for {pin times} $arrivals {
        set sum [expr {$sum + [lindex $times 0]}]
    }
    expr {$sum / [dict size $arrivals]}
}

# The first register behind each input and the last one ahead of each
# output, as a list of port name and register clock pin pairs. Scan enable
# pins take no data, so scan_en has no port register.
proc port_registers {arrivals} {
    set pairs {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set port_name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only -flat]
        } else {
            set ends [get_fanin -to $port -startpoints_only -flat]
        }
        foreach end $ends {
            if {[$end is_top_level_port] || [get_property $end lib_pin_name] eq "SE"} continue
            set clock_pin ""
            foreach candidate [get_pins -of_objects [$end instance]] {
                if {[dict exists $arrivals [get_full_name $candidate]]} {
                    set clock_pin [get_full_name $candidate]
                }
            }
            if {$clock_pin ne ""} {
                lappend pairs [list $port_name $clock_pin]
            }
        }
    }
    return $pairs
}
