# ===========================================================================
# cmc.toml : sign-off configuration of the cmc block
# ===========================================================================
include = "signoff/cmc.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/cmc.v"
def   = "build/flow/final/cmc.def"
gds   = "build/flow/final/cmc.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched into 8 chains after global placement"

[power]
workload = "test=workload"

# views of the base layout, the start of the ECO, rebuilt by make views
[[rebuilt]]
committed = "views/base/cmc.lef"
built     = "build/views/cmc.lef"

[[rebuilt]]
committed = "views/base/cmc_*.lib"
built     = "build/views/cmc_*.lib"

[[rebuilt]]
committed = "views/base/cmc_*.sdc"
built     = "build/views/cmc_*.sdc"

[[rebuilt]]
committed = "views/base/cmc_pins.txt"
built     = "build/views/cmc_pins.txt"
