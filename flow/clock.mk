# ===========================================================================
# clock.mk : clock tree settings for cmc
# ===========================================================================

# ---------------------------------------------------------------------------
# Trunk and tree
# ---------------------------------------------------------------------------
# The trunk is built by its own script, and the tree builder adds the leaves
# under its taps and under the clock gates.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/clock_trunk.tcl
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_MAX_SLEW         = 50
export CLOCK_MAX_SKEW         = 30

# ---------------------------------------------------------------------------
# Branch balance
# ---------------------------------------------------------------------------
export CLOCK_BRANCH_TOLERANCE = 10
export CLOCK_DELAY_BUFFER     = BUFx2_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Timing is repaired after the constraints are read again on the built tree.
# The SRAM inputs hold 50 ps of hold time at every corner, and the margin
# covers the step from estimated to extracted wires.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_repair.tcl
export HOLD_SLACK_MARGIN      = 10
