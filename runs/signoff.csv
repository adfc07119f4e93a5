name,figure,value
lira,bench_cu_interval_max,388
lira,bench_cu_interval_mean,157
lira,bench_cycles,81915
lira,bench_reload_latency_max,69
lira,bench_residual_latency_max,127
lira,cell_area_um2,29475.8
lira,core_area_um2,85080.7
lira,die_area_um2,87728.4
lira,excepted_endpoints,268
lira,exceptions,15
lira,hold_slack_ns,0.006426
lira,max_delays_ns,1.1
lira,period_ns,1.122
lira,power_mw,117.299
lira,setup_slack_ns,0.05724
lira,synth_cells,170328
lira,timed_endpoints,148937
lira,wire_length_um,1.67541e+06
lira_eco1,bench_cu_interval_max,388
lira_eco1,bench_cu_interval_mean,157
lira_eco1,bench_cycles,82218
lira_eco1,bench_reload_latency_max,69
lira_eco1,bench_residual_latency_max,127
lira_eco1,cell_area_um2,29538.8
lira_eco1,core_area_um2,85080.7
lira_eco1,die_area_um2,87728.4
lira_eco1,excepted_endpoints,332
lira_eco1,exceptions,15
lira_eco1,hold_slack_ns,0.00714
lira_eco1,max_delays_ns,1.1
lira_eco1,period_ns,1.122
lira_eco1,power_mw,117.3
lira_eco1,setup_slack_ns,0.057239
lira_eco1,synth_cells,170501
lira_eco1,timed_endpoints,149209
lira_eco1,wire_length_um,1.68204e+06
