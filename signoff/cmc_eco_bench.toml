# ===========================================================================
# cmc_eco_bench.toml : bench sign-off of the patched ECO source
# ===========================================================================
include = "signoff/cmc.limits.toml"
design  = "eco/design.json"

[[mode]]
name = "func"
sdc  = ["constraints/cmc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cmc_shift.sdc"]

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

[power]
workload = "test=workload"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 8 chains after global placement"
