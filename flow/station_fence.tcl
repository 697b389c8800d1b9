# ===========================================================================
# station_fence.tcl : fences for the bus stations and port registers
# ===========================================================================
# The placer spread the registers of the wide buses along their whole run,
# far from the windows of the bus plan, so each group of registers is fenced
# into its window before the first global placement. The fences span the
# core's height and stand at least 3 um inside the windows, which leaves
# legalization room at their edges.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]

# Registers that share a window share one fence. The fences of the three
# middle stations split their overlapping windows between them.
# fence       x range (um from the core's west edge)   instance patterns
set fences {
    west     2   27  {{^u_xbar_pipe\.stage_west\[} {^u_l2_port\.(wdata|rdata)\[}}
    return   138 171 {{^u_station_return\.g_plain\.stage_data\[}}
    write    175 199 {{^u_station_write\.g_skid\.(main|skid)_data\[}}
    middle   203 246 {{^u_xbar_pipe\.stage_middle\[}}
    east     421 446 {{^u_xbar_pipe\.stage_east\[} {^u_dram_port\.return_data\[}
                      {^u_dram_port\.u_wdata_station\.g_skid\.(main|skid)_data\[}}
}

foreach {name low high patterns} $fences {
    set region [odb::dbRegion_create $block fence_$name]
    odb::dbBox_create $region \
        [expr {round(($core_x0 + $low) * $dbu)}] [$core yMin] \
        [expr {round(($core_x0 + $high) * $dbu)}] [$core yMax]
    foreach pattern $patterns {
        set count 0
        foreach inst [$block getInsts] {
            if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
                $region addInst $inst
                incr count
            }
        }
        if {!$count} {
            utl::error FLW 964 "no register matches $pattern for the $name fence"
        }
        utl::info FLW 965 [format "fence %-7s %5.1f to %5.1f um, %4d registers of %s" $name $low $high $count $pattern]
    }
}
