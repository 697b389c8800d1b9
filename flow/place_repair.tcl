# ===========================================================================
# place_repair.tcl : setup repair on the global placement
# ===========================================================================
# The flow repairs only slew and load before the clock tree. Long wires and
# setup are repaired here as well, so the placed netlist is the one that
# timing closure starts from and legalization sees the new cells.

estimate_parasitics -placement

# Repeaters on every run longer than the bus plan's spacing of 100 um.
repair_design -max_wire_length 100
repair_timing -setup -skip_last_gasp
report_worst_slack -max
report_tns
