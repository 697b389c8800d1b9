# ===========================================================================
# cmc_func.sdc : functional mode constraints for cmc
# ===========================================================================
# Written from constraints/cmc_func.sdc by scripts/views_sdc.py, with
# the clock arrival of the final layout in place of the sign-off helper.
# Times in ps, loads in fF, as in the ASAP7 libraries.

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
create_clock -name clk -period 888 [get_ports clk]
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
# Scan shift is off in functional mode. This holds the test enable of every
# clock gate and the select of every scan flop low.
set_case_analysis 0 [get_ports scan_en]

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
#   SS  u_xbar_pipe.stage_east[159]$_DFF_P_/CLK
#   TT  u_dispatch.desc_memory[45][12]$_DFFE_PP_/CLK
#   FF  u_dispatch.read_slot[0][26]$_DFFE_PP_/CLK
# Set cmc_corner to SS, TT or FF before this file is read.
if {![info exists ::cmc_corner] || $::cmc_corner ni {SS TT FF}} {
    error "cmc_func.sdc: set cmc_corner to SS, TT or FF before reading it"
}
set reference_arrival {
    SS {228.6 267.7}
    TT {186.6 216.2}
    FF {164.5 189.6}
}
lassign [dict get $reference_arrival $::cmc_corner] early late

# ---------------------------------------------------------------------------
# L2 slice interface (west)
# ---------------------------------------------------------------------------
set l2_inputs  [get_ports {l2_req_valid l2_req[*] l2_wdata_valid l2_wdata[*] l2_rdata_credit}]
set l2_outputs [get_ports {l2_req_credit l2_wdata_credit l2_rdata_valid l2_rdata[*]}]

set_input_delay  -clock clk -max [expr {320 + $late}]    $l2_inputs
set_input_delay  -clock clk -min [expr {0 + $early}]     $l2_inputs
set_output_delay -clock clk -max [expr {320 - $late}]    $l2_outputs
set_output_delay -clock clk -min [expr {0 - $early}]     $l2_outputs

# ---------------------------------------------------------------------------
# DRAM channel interface (east)
# ---------------------------------------------------------------------------
set dram_inputs  [get_ports {dram_cmd_ready dram_wdata_ready dram_rdata_valid dram_rdata[*]}]
set dram_outputs [get_ports {dram_cmd_valid dram_cmd[*] dram_wdata_valid dram_wdata[*] dram_rdata_ready}]

set_input_delay  -clock clk -max [expr {400 + $late}]    $dram_inputs
set_input_delay  -clock clk -min [expr {0 + $early}]     $dram_inputs
set_output_delay -clock clk -max [expr {400 - $late}]    $dram_outputs
set_output_delay -clock clk -min [expr {0 - $early}]     $dram_outputs

# ---------------------------------------------------------------------------
# Crossbar feedthrough (west to east)
# ---------------------------------------------------------------------------
set xbar_inputs  [get_ports {xbar_in[*]}]
set xbar_outputs [get_ports {xbar_out[*]}]

set_input_delay  -clock clk -max [expr {450 + $late}]    $xbar_inputs
set_input_delay  -clock clk -min [expr {0 + $early}]     $xbar_inputs
set_output_delay -clock clk -max [expr {450 - $late}]    $xbar_outputs
set_output_delay -clock clk -min [expr {0 - $early}]     $xbar_outputs

# ---------------------------------------------------------------------------
# Reset and scan (north)
# ---------------------------------------------------------------------------
set misc_inputs  [get_ports {rst_n scan_en scan_in[*]}]
set misc_outputs [get_ports {scan_out[*]}]

set_input_delay  -clock clk -max [expr {320 + $late}]    $misc_inputs
set_input_delay  -clock clk -min [expr {0 + $early}]     $misc_inputs
set_output_delay -clock clk -max [expr {320 - $late}]    $misc_outputs
set_output_delay -clock clk -min [expr {0 - $early}]     $misc_outputs
