# ===========================================================================
# eco.mk : settings of the eco run on the finished layout
# ===========================================================================

# ---------------------------------------------------------------------------
# Repair margins
# ---------------------------------------------------------------------------
# Margins in ps for setup and hold, and in percent of the limit for slew and
# load. They cover the wires that the eco changes, whose parasitics it can
# only estimate. A setup margin of 10 ps left +10.9 ps at SS in sign-off,
# below the +13.4 ps of release 1.0.
export ECO_SETUP_MARGIN       = 16
export ECO_HOLD_MARGIN        = 10
export ECO_SLEW_MARGIN        = 10
export ECO_CAP_MARGIN         = 10

# Distance in um from a new delay buffer of the clock plan to the pin it
# feeds beyond which the buffer is taken out again (flow/eco.tcl).
export CLOCK_DELAY_REACH      = 5

# The touch-up round lets registers that end setup paths under
# SKEW_LIST_MARGIN ps at SS capture one delay buffer later, where no path
# that they launch to another register ends under SKEW_LIST_ROOM ps: one
# step of 17 ps and 8 ps more. Cells of the block's scan flops only.
SKEW_LIST_MARGIN              = 16
SKEW_LIST_ROOM                = 25
SKEW_LIST_CELLS               = SDFH*

# Hold slack in ps under which the touch-up round buffers an endpoint, timed
# as sign-off times the fast corner. A margin of 12 ps left +11.7 ps at FF in
# sign-off, below the +12.1 ps of release 1.0.
HOLD_LIST_MARGIN              = 14

# ---------------------------------------------------------------------------
# Port register trim
# ---------------------------------------------------------------------------
# Offset in ps from the mean sink arrival above which the clock driver of a
# port register is resized, the least gain in ps that a new size must bring,
# and the bound in ps on the slew at its loads at TT.
PORT_TRIM_START               = 8
PORT_TRIM_GAIN                = 1
PORT_TRIM_SLEW_MAX            = 48

# Leaf buffers of at most this many port registers may hand them up to the
# net that feeds them.
PORT_HOIST_MAX                = 4

# Setup in ps that the trim round may lose against the balance round, on
# each round's final report. Beyond it the touch-up round starts from the
# balance round's layout: in two runs with spare cells the trim plan, which
# judges port register offsets alone, cost 53 and 59 ps of setup.
TRIM_SETUP_LOSS_MAX           = 5
