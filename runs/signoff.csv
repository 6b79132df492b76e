name,figure,value
quenda_corr,bench_cycles_per_sample,6
quenda_corr,bench_latency_cycles,442
quenda_corr,cell_area_um2,755445
quenda_corr,core_area_um2,4.01327e+06
quenda_corr,die_area_um2,4.10159e+06
quenda_corr,excepted_endpoints,1384
quenda_corr,exceptions,13
quenda_corr,hold_slack_ns,0.060522
quenda_corr,max_delays_ns,8.333
quenda_corr,period_ns,8.333
quenda_corr,power_mw,82.4079
quenda_corr,setup_slack_ns,0.530536
quenda_corr,synth_cells,31548
quenda_corr,timed_endpoints,55504
quenda_corr,wire_length_um,2.4003e+06
