# ===========================================================================
# pdn_check.tcl : supply connectivity after the grid is built
# ===========================================================================

check_power_grid -net VDD
check_power_grid -net VSS
