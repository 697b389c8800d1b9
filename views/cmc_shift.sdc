# ===========================================================================
# cmc_shift.sdc : scan shift mode constraints for cmc
# ===========================================================================
# Written from constraints/cmc_shift.sdc by scripts/views_sdc.py, with
# the clock arrival of the final layout in place of the sign-off helper.
# Times in ps, loads in fF, as in the ASAP7 libraries.

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation. The macros have a typical view only, so they get twice the
# derate of the cells.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan shift is on. Every scan flop takes its scan input and every clock gate
# passes the clock, so the chains shift whatever the functional enables hold.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------
set data_inputs  [all_inputs -no_clocks]
set data_outputs [all_outputs]

set_load 5 $data_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Budgets count from the mean clock arrival at the registers.
# On the final layout the clock reaches the register nearest the mean
# arrival at the early and late times below, in ps from the edge at the
# clk port, with the driving cell and the derates above. A delay with that
# register as reference pin is timed from these times, so the input delays
# below add them and the output delays subtract them.
# The registers are:
#   SS  u_merge.old_data[0][21]$_DFFE_PP_/CLK
#   TT  u_station_return.g_plain.stage_data[255]$_DFF_P_/CLK
#   FF  u_merge.out_tile[14]$_DFFE_PP_/CLK
# Set cmc_corner to SS, TT or FF before this file is read.
if {![info exists ::cmc_corner] || $::cmc_corner ni {SS TT FF}} {
    error "cmc_shift.sdc: set cmc_corner to SS, TT or FF before reading it"
}
set reference_arrival {
    SS {227.7 264.8}
    TT {183.8 213.4}
    FF {161.2 185.8}
}
lassign [dict get $reference_arrival $::cmc_corner] early late

# ---------------------------------------------------------------------------
# All interfaces
# ---------------------------------------------------------------------------
set_input_delay  -clock clk -max [expr {4000 + $late}]   $data_inputs
set_input_delay  -clock clk -min [expr {0 + $early}]     $data_inputs
set_output_delay -clock clk -max [expr {4000 - $late}]   $data_outputs
set_output_delay -clock clk -min [expr {0 - $early}]     $data_outputs
