name,figure,value
quenda_corr,bench_cycles_per_sample,6
quenda_corr,bench_latency_cycles,442
quenda_corr,cell_area_um2,774373
quenda_corr,core_area_um2,4.01327e+06
quenda_corr,die_area_um2,4.10159e+06
quenda_corr,excepted_endpoints,1744
quenda_corr,exceptions,13
quenda_corr,hold_slack_ns,0.120473
quenda_corr,max_delays_ns,8.333
quenda_corr,period_ns,8.333
quenda_corr,power_mw,83.8014
quenda_corr,setup_slack_ns,0.556168
quenda_corr,synth_cells,31604
quenda_corr,timed_endpoints,55495
quenda_corr,wire_length_um,2.46606e+06
