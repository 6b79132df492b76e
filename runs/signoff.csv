name,figure,value
quenda_corr,bench_cycles_per_sample,6
quenda_corr,bench_latency_cycles,442
quenda_corr,cell_area_um2,755445
quenda_corr,core_area_um2,4.01327e+06
quenda_corr,die_area_um2,4.10159e+06
quenda_corr,excepted_endpoints,1388
quenda_corr,exceptions,12
quenda_corr,hold_slack_ns,0.060555
quenda_corr,max_delays_ns,8.333
quenda_corr,period_ns,8.333
quenda_corr,power_mw,82.4169
quenda_corr,setup_slack_ns,0.530536
quenda_corr,synth_cells,31656
quenda_corr,timed_endpoints,55535
quenda_corr,wire_length_um,2.40392e+06
quenda_corr_f144,bench_cycles_per_sample,6
quenda_corr_f144,bench_latency_cycles,444
quenda_corr_f144,cell_area_um2,792552
quenda_corr_f144,core_area_um2,4.01327e+06
quenda_corr_f144,die_area_um2,4.10159e+06
quenda_corr_f144,excepted_endpoints,1268
quenda_corr_f144,exceptions,12
quenda_corr_f144,hold_slack_ns,0.064219
quenda_corr_f144,max_delays_ns,6.944
quenda_corr_f144,period_ns,6.944
quenda_corr_f144,power_mw,101.147
quenda_corr_f144,setup_slack_ns,0.289382
quenda_corr_f144,synth_cells,32366
quenda_corr_f144,timed_endpoints,58060
quenda_corr_f144,wire_length_um,2.65483e+06
quenda_corr_l64,bench_cycles_per_sample,6
quenda_corr_l64,bench_latency_cycles,458
quenda_corr_l64,cell_area_um2,909577
quenda_corr_l64,core_area_um2,4.26947e+06
quenda_corr_l64,die_area_um2,4.36056e+06
quenda_corr_l64,excepted_endpoints,1244
quenda_corr_l64,exceptions,12
quenda_corr_l64,hold_slack_ns,0.061056
quenda_corr_l64,max_delays_ns,8.333
quenda_corr_l64,period_ns,8.333
quenda_corr_l64,power_mw,110.901
quenda_corr_l64,setup_slack_ns,0.473244
quenda_corr_l64,synth_cells,38339
quenda_corr_l64,timed_endpoints,64719
quenda_corr_l64,wire_length_um,3.5109e+06
