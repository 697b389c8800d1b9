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
