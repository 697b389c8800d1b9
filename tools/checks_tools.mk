# ===========================================================================
# checks_tools.mk : simulator commands of the project's own checks
# ===========================================================================

SIM_EXE ?= poppy

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
# $(call run_simulation,TOP,FILES,PLUSARGS,LOG) runs in four states from X.
# The simulator exits 1 on $error and on a failed assertion.
run_simulation = $(SIM_EXE) sim --top $(1) --threads $(CHECK_THREADS) --seed 1 \
	$(2) $(3) > $(4) 2>&1

# The kit's cell models take their inputs through the delayed nets of their
# specify blocks. With specify off those nets follow the pins, so the netlist
# runs in zero delay.
run_netlist_simulation = $(SIM_EXE) sim -nospecify --top $(1) --threads $(CHECK_THREADS) --seed 1 \
	$(2) $(3) > $(4) 2>&1
