# ===========================================================================
# cmc_eco.toml : sign-off of the encode disable ECO layout
# ===========================================================================
include = "signoff/cmc.limits.toml"
design  = "eco/design.json"

# final DEF of the released layout that the ECO starts from
[vars]
start_def = "build/flow/final/cmc.def"

[files]
synth = "build/eco/flow/synth/cmc.v"
def   = "build/eco/final/cmc.def"
gds   = "build/eco/final/cmc.gds"

# functional and scan shift modes
[[mode]]
name = "func"
sdc  = ["constraints/cmc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cmc_shift.sdc"]

# macros without a usable kit model
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

# scan chains are stitched in the layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 8 chains after global placement; the ECO's two flops join the chains in the layout"

[power]
workload = "test=workload"

# released layout kept, but for the patch's new cells and wires
[frozen]
start  = "$start_def"
keep   = ["pins", "pin_order", "outline", "placement"]
reason = "functional ECO of the encode disable register on the released layout"

# ---------------------------------------------------------------------------
# Frozen figures
# ---------------------------------------------------------------------------
# No cell of the start may move.
[[goal]]
figure = "cells_moved"
max    = 0

# The gate patch between the two synthesized netlists holds 28 cells (26
# gates and the 2 flops of the register). Repair in the release flow rebuilt
# some gates of the released netlist, and each net of the patch that the
# layout lacks costs one copy of its released gate (1 on release 1.0). Four
# copies are allowed.
[[goal]]
figure = "cells_added"
max    = 32

# The patch round reroutes the nets whose pins change: the 27 new nets and
# the net of a copied gate, the 36 kept nets that the patch joins or leaves,
# and for the two flops a clock leaf, the scan enable branches and the chain
# links (70 on release 1.0). The router also rips up and reroutes neighbours
# to clear its own markers, up to one for each touched net (52 on release
# 1.0, for 122 in all).
[[goal]]
figure = "nets_rerouted"
max    = 138
