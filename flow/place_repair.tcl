# ===========================================================================
# place_repair.tcl : setup repair on the global placement
# ===========================================================================
# The flow repairs only slew and load before the clock tree. Long wires and
# setup are repaired here as well, so the placed netlist is the one that
# timing closure starts from and legalization sees the new cells.

estimate_parasitics -placement

# Repeaters on every run longer than 80 um, a margin under the bus plan's
# spacing of 100 um for the moves of legalization.
repair_design -max_wire_length 80
repair_timing -setup -skip_last_gasp
report_worst_slack -max
report_tns
