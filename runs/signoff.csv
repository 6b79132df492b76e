name,figure,value
quenda_corr,bench_cycles_per_sample,6
quenda_corr,bench_latency_cycles,442
quenda_corr,cell_area_um2,774373
quenda_corr,core_area_um2,4.01327e+06
quenda_corr,die_area_um2,4.10159e+06
quenda_corr,excepted_endpoints,1740
quenda_corr,exceptions,13
quenda_corr,hold_slack_ns,0.120473
quenda_corr,max_delays_ns,8.333
quenda_corr,period_ns,8.333
quenda_corr,power_mw,83.7993
quenda_corr,setup_slack_ns,0.552836
quenda_corr,synth_cells,31655
quenda_corr,timed_endpoints,55478
quenda_corr,wire_length_um,2.4641e+06
