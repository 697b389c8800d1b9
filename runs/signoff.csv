name,figure,value
cmc,bench_cycles,4898
cmc,bench_read_sectors_per_cycle,1
cmc,bench_write_sectors_per_cycle,1
cmc,cell_area_um2,16140.6
cmc,core_area_um2,50075.7
cmc,die_area_um2,51390.3
cmc,excepted_endpoints,0
cmc,exceptions,2
cmc,hold_slack_ns,0.012107
cmc,period_ns,0.888
cmc,power_mw,141.468
cmc,setup_slack_ns,0.013415
cmc,synth_cells,71712
cmc,timed_endpoints,92484
cmc,wire_length_um,1.34105e+06
