name,figure,value
cmc,bench_cycles,4898
cmc,bench_read_sectors_per_cycle,1
cmc,bench_write_sectors_per_cycle,1
cmc,cell_area_um2,16170.4
cmc,core_area_um2,50075.7
cmc,die_area_um2,51390.3
cmc,excepted_endpoints,0
cmc,exceptions,2
cmc,hold_slack_ns,0.011711
cmc,period_ns,0.888
cmc,power_mw,142.008
cmc,setup_slack_ns,0.010943
cmc,synth_cells,71712
cmc,timed_endpoints,92624
cmc,wire_length_um,1.34269e+06
