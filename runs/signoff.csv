name,figure,value
elster_prach-base,bench_occasion_cycles,215946
elster_prach-base,cell_area_um2,8898.47
elster_prach-base,core_area_um2,58602.9
elster_prach-base,die_area_um2,60844.7
elster_prach-base,excepted_endpoints,356
elster_prach-base,exceptions,10
elster_prach-base,hold_slack_ns,0.002139
elster_prach-base,max_delays_ns,0.909
elster_prach-base,period_ns,0.909
elster_prach-base,power_mw,67.0407
elster_prach-base,setup_slack_ns,0.031646
elster_prach-base,synth_cells,50356
elster_prach-base,timed_endpoints,42354
elster_prach-base,wire_length_um,674246
elster_prach-eco1,bench_occasion_cycles,215946
elster_prach-eco1,cell_area_um2,8898.47
elster_prach-eco1,core_area_um2,58602.9
elster_prach-eco1,die_area_um2,60844.7
elster_prach-eco1,excepted_endpoints,356
elster_prach-eco1,exceptions,10
elster_prach-eco1,hold_slack_ns,0.002139
elster_prach-eco1,max_delays_ns,0.909
elster_prach-eco1,period_ns,0.909
elster_prach-eco1,power_mw,67.0427
elster_prach-eco1,setup_slack_ns,0.031646
elster_prach-eco1,synth_cells,50261
elster_prach-eco1,timed_endpoints,42354
elster_prach-eco1,wire_length_um,675811
elster_prach-eco2,bench_occasion_cycles,215946
elster_prach-eco2,cell_area_um2,8898.47
elster_prach-eco2,core_area_um2,58602.9
elster_prach-eco2,die_area_um2,60844.7
elster_prach-eco2,excepted_endpoints,356
elster_prach-eco2,exceptions,10
elster_prach-eco2,hold_slack_ns,0.002139
elster_prach-eco2,max_delays_ns,0.909
elster_prach-eco2,period_ns,0.909
elster_prach-eco2,power_mw,67.0481
elster_prach-eco2,setup_slack_ns,0.03185
elster_prach-eco2,synth_cells,50242
elster_prach-eco2,timed_endpoints,42354
elster_prach-eco2,wire_length_um,676796
