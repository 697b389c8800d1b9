# ===========================================================================
# cmc_eco.toml : sign-off of the ECO layout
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
reason = "functional ECO of the encode disable register and the read queue's DRAM ready on the released layout"

# ---------------------------------------------------------------------------
# Frozen figures
# ---------------------------------------------------------------------------
# No cell of the start may move.
[[goal]]
figure = "cells_moved"
max    = 0

# The gate patch holds 352 cells: 241 cells of the patched netlist that
# the released one lacks (the 2 flops of the register and the new gates of
# the encode disable and of the read queue's ready), and 111 twins of kept
# gates on the changed cones, which the patch builds beside the released
# logic. Released nets that the patch reads and the layout lacks or holds
# with another function are made again by copies of their released gates
# (6 on release 1.3's base layout). Kept nets of the smallest drive with
# eight new loads or more give them a buffer (9), and repair of the patch
# adds buffers on its own nets (20), for 385 cells in all in run 51. The
# bound, 360 cells of release 1.1's patch and 30 more for copies and
# buffers, is kept.
[[goal]]
figure = "cells_added"
max    = 390

# The patch round reroutes the nets whose pins change: the twin and new
# nets, the kept nets that the new gates read, the endpoint pins that move
# to the twins (59, and 28 on clock gate clones in run 51), a clock leaf,
# the scan enable branches and chain links of the two flops, and the nets
# of the repair and load buffers (1,049 touched nets in run 51). The router
# also rips up and reroutes neighbours to clear its own markers, about
# three for every ten touched nets in run 51 (1,330 rerouted in all).
[[goal]]
figure = "nets_rerouted"
max    = 1500

# hand-off views of the ECO layout, rebuilt by make eco-views
[[rebuilt]]
committed = "views/cmc.lef"
built     = "build/eco/views/cmc.lef"

[[rebuilt]]
committed = "views/cmc_*.lib"
built     = "build/eco/views/cmc_*.lib"

[[rebuilt]]
committed = "views/cmc_*.sdc"
built     = "build/eco/views/cmc_*.sdc"

[[rebuilt]]
committed = "views/cmc_pins.txt"
built     = "build/eco/views/cmc_pins.txt"
