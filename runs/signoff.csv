name,figure,value
cmc,bench_cycles,11862
cmc,bench_read_sectors_per_cycle,0.8
cmc,bench_write_sectors_per_cycle,1
cmc,cell_area_um2,16172.3
cmc,core_area_um2,50075.7
cmc,die_area_um2,51390.3
cmc,excepted_endpoints,0
cmc,exceptions,2
cmc,hold_slack_ns,0.013458
cmc,period_ns,0.888
cmc,power_mw,140.94
cmc,setup_slack_ns,0.018454
cmc,synth_cells,71712
cmc,timed_endpoints,92624
cmc,wire_length_um,1.34301e+06
cmc_eco,bench_cycles,11056
cmc_eco,bench_read_sectors_per_cycle,1
cmc_eco,bench_write_sectors_per_cycle,1
cmc_eco,cell_area_um2,16216.4
cmc_eco,core_area_um2,50075.7
cmc_eco,die_area_um2,51390.3
cmc_eco,excepted_endpoints,0
cmc_eco,exceptions,2
cmc_eco,hold_slack_ns,0.012886
cmc_eco,period_ns,0.888
cmc_eco,power_mw,141.081
cmc_eco,setup_slack_ns,0.017887
cmc_eco,synth_cells,72224
cmc_eco,timed_endpoints,92632
cmc_eco,wire_length_um,1.35158e+06
