# ===========================================================================
# eco.mk : settings of the eco run on the finished layout
# ===========================================================================

# ---------------------------------------------------------------------------
# Repair margins
# ---------------------------------------------------------------------------
# Margins in ps for setup and hold, and in percent of the limit for slew and
# load. They cover the wires that the eco changes, whose parasitics it can
# only estimate.
export ECO_SETUP_MARGIN       = 10
export ECO_HOLD_MARGIN        = 10
export ECO_SLEW_MARGIN        = 10
export ECO_CAP_MARGIN         = 10

# Hold slack in ps under which the touch-up round buffers an endpoint, timed
# as sign-off times the fast corner.
HOLD_LIST_MARGIN              = 12
