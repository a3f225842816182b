name,figure,value
cbc_tile,bench_samples_per_cycle,1
cbc_tile,bench_update_latency_cycles,35
cbc_tile,cell_area_um2,375194
cbc_tile,core_area_um2,643773
cbc_tile,die_area_um2,675773
cbc_tile,excepted_endpoints,5924
cbc_tile,exceptions,6
cbc_tile,hold_slack_ns,0.034202
cbc_tile,max_delays_ns,7.142
cbc_tile,period_ns,7.142
cbc_tile,power_mw,22.4484
cbc_tile,setup_slack_ns,0.384189
cbc_tile,synth_cells,20112
cbc_tile,timed_endpoints,17979
cbc_tile,wire_length_um,993224
cbc_top,bench_samples_per_cycle,1
cbc_top,bench_update_latency_cycles,35
cbc_top,cell_area_um2,184989
cbc_top,core_area_um2,1.26875e+06
cbc_top,die_area_um2,5.62727e+06
cbc_top,excepted_endpoints,1246
cbc_top,exceptions,10
cbc_top,hold_slack_ns,0.091722
cbc_top,max_delays_ns,7.142
cbc_top,period_ns,7.142
cbc_top,power_mw,147.697
cbc_top,setup_slack_ns,0.85547
cbc_top,synth_cells,4568
cbc_top,timed_endpoints,10565
cbc_top,wire_length_um,682921
cbc_top_dac_safe,bench_samples_per_cycle,1
cbc_top_dac_safe,bench_update_latency_cycles,35
cbc_top_dac_safe,cell_area_um2,192684
cbc_top_dac_safe,core_area_um2,1.26875e+06
cbc_top_dac_safe,die_area_um2,5.62727e+06
cbc_top_dac_safe,excepted_endpoints,1316
cbc_top_dac_safe,exceptions,10
cbc_top_dac_safe,hold_slack_ns,0.096618
cbc_top_dac_safe,max_delays_ns,7.142
cbc_top_dac_safe,period_ns,7.142
cbc_top_dac_safe,power_mw,148.806
cbc_top_dac_safe,setup_slack_ns,0.84422
cbc_top_dac_safe,synth_cells,4941
cbc_top_dac_safe,timed_endpoints,10747
cbc_top_dac_safe,wire_length_um,869011
