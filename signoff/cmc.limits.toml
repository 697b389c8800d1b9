# Berehynia-CMC sign-off limits, from the implementation requirements
kind = "block"
kit = "asap7"

# about 50,000 cells planned; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_128x64 = 2.0, fakeram_256x128 = 2.0, fakeram7_256x32 = 2.0, fakeram7_64x256 = 2.0 }

# functional clock, 1.125 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.025]

# scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# L2 slice, west edge
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# DRAM channel controller, east edge
[[timing.port]]
name = "dram_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# crossbar return feedthrough
[[timing.port]]
name = "xbar_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# clock, reset and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# the 17 macros: 12 x 128x64, 2 x 256x128, 1 x 256x32, 2 x 64x256
[[goal]]
figure = "macro_area_um2"
min = 10606.0
max = 10606.3

# sustained sectors per clock at metadata hits, from the workload run
[[goal]]
figure = "bench_write_sectors_per_cycle"
min = 1.0

[[goal]]
figure = "bench_read_sectors_per_cycle"
min = 1.0

# outline fixed at RTL freeze: core 448 x 112 um at 50% starting utilization,
# 1.08 um margin on each side, die 450.16 x 114.16 um
[[goal]]
figure = "die_area_um2"
min = 51390.0
max = 51390.6
