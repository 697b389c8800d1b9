# ===========================================================================
# cmc_func.sdc : functional mode constraints for cmc
# ===========================================================================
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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ---------------------------------------------------------------------------
# L2 slice interface (west)
# ---------------------------------------------------------------------------
set l2_inputs  [get_ports {l2_req_valid l2_req[*] l2_wdata_valid l2_wdata[*] l2_rdata_credit}]
set l2_outputs [get_ports {l2_req_credit l2_wdata_credit l2_rdata_valid l2_rdata[*]}]

set_input_delay  {*}$outside -max 320 $l2_inputs
set_input_delay  {*}$outside -min 0   $l2_inputs
set_output_delay {*}$outside -max 320 $l2_outputs
set_output_delay {*}$outside -min 0   $l2_outputs

# ---------------------------------------------------------------------------
# DRAM channel interface (east)
# ---------------------------------------------------------------------------
set dram_inputs  [get_ports {dram_cmd_ready dram_wdata_ready dram_rdata_valid dram_rdata[*]}]
set dram_outputs [get_ports {dram_cmd_valid dram_cmd[*] dram_wdata_valid dram_wdata[*] dram_rdata_ready}]

set_input_delay  {*}$outside -max 400 $dram_inputs
set_input_delay  {*}$outside -min 0   $dram_inputs
set_output_delay {*}$outside -max 400 $dram_outputs
set_output_delay {*}$outside -min 0   $dram_outputs

# ---------------------------------------------------------------------------
# Crossbar feedthrough (west to east)
# ---------------------------------------------------------------------------
set xbar_inputs  [get_ports {xbar_in[*]}]
set xbar_outputs [get_ports {xbar_out[*]}]

set_input_delay  {*}$outside -max 450 $xbar_inputs
set_input_delay  {*}$outside -min 0   $xbar_inputs
set_output_delay {*}$outside -max 450 $xbar_outputs
set_output_delay {*}$outside -min 0   $xbar_outputs

# ---------------------------------------------------------------------------
# Reset and scan (north)
# ---------------------------------------------------------------------------
set misc_inputs  [get_ports {rst_n scan_en scan_in[*]}]
set misc_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max 320 $misc_inputs
set_input_delay  {*}$outside -min 0   $misc_inputs
set_output_delay {*}$outside -max 320 $misc_outputs
set_output_delay {*}$outside -min 0   $misc_outputs
