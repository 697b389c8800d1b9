# ===========================================================================
# clock.mk : clock tree settings for cmc
# ===========================================================================

# ---------------------------------------------------------------------------
# Trunk and tree
# ---------------------------------------------------------------------------
# The trunk is built by its own script, and the tree builder adds the leaves
# under its taps and under the clock gates.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/clock_trunk.tcl

# Every cell of the clock path takes one Vt, so that branches track across
# corners.
CLOCK_VT                     ?= SL
export CLOCK_ROOT_CELL        = BUFx24_ASAP7_75t_$(CLOCK_VT)
export CLOCK_TRUNK_CELL       = BUFx16f_ASAP7_75t_$(CLOCK_VT)
export CLOCK_GATE_CELL        = ICGx4_ASAP7_75t_$(CLOCK_VT)
export CTS_BUF_LIST           = $(foreach size,4 6f 8 12f,BUFx$(size)_ASAP7_75t_$(CLOCK_VT))
export CLOCK_MAX_SLEW         = 50
export CLOCK_MAX_SKEW         = 30

# Leaves drive at most this many registers. The builder's wire model held a
# leaf of 64 port registers at the west edge to 34 ps, where the routed net,
# a chain of up to 950 ohm on M2 and M3, gave 58.7 ps at TT.
export CLOCK_LEAF_SINKS       = 32

# ---------------------------------------------------------------------------
# Branch balance
# ---------------------------------------------------------------------------
export CLOCK_BRANCH_TOLERANCE = 10
export CLOCK_DELAY_BUFFER     = BUFx2_ASAP7_75t_$(CLOCK_VT)
export CLOCK_SRAM_BUFFER      = BUFx12f_ASAP7_75t_$(CLOCK_VT)

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
# A gate with more registers than the cluster size is cloned, one clone at
# each cluster of its registers; 0 clones none. A register further than the
# reach, in um, from its cluster gets a clone nearer to it. A gate tap drives
# up to the tap load of gates.
CLOCK_GATE_CLUSTER           ?= 32
export CLOCK_GATE_CLUSTER
export CLOCK_GATE_REACH      ?= 30
export CLOCK_GATE_TAP_LOAD   ?= 8

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Timing is repaired after the constraints are read again on the built tree.
# The SRAM inputs hold 50 ps of hold time at every corner, and the margin
# covers the step from estimated to extracted wires.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_repair.tcl
export HOLD_SLACK_MARGIN      = 10
