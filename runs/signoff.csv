name,figure,value
balta_sau,bench_elements_per_cycle,8
balta_sau,bench_first_request_cycles,9
balta_sau,bench_idle_from_ns,57.722
balta_sau,bench_idle_to_ns,3693.72
balta_sau,bench_odd_stride_elements_per_cycle,8
balta_sau,bench_quarter_from_ns,64.994
balta_sau,bench_quarter_to_ns,1440.31
balta_sau,bench_return_to_data_cycles,2
balta_sau,bench_workload_from_ns,37.724
balta_sau,bench_workload_to_ns,1898.45
balta_sau,cell_area_um2,15623.4
balta_sau,core_area_um2,25817.4
balta_sau,die_area_um2,26530.5
balta_sau,excepted_endpoints,588
balta_sau,exceptions,18
balta_sau,hold_slack_ns,0.005335
balta_sau,max_delays_ns,2.909
balta_sau,period_ns,0.909
balta_sau,power_mw,263.792
balta_sau,setup_slack_ns,0.033637
balta_sau,synth_cells,88094
balta_sau,timed_endpoints,123142
balta_sau,wire_length_um,1.13119e+06
balta_sau_eco,bench_elements_per_cycle,8
balta_sau_eco,bench_first_request_cycles,9
balta_sau_eco,bench_idle_from_ns,57.722
balta_sau_eco,bench_idle_to_ns,3693.72
balta_sau_eco,bench_odd_stride_elements_per_cycle,8
balta_sau_eco,bench_quarter_from_ns,64.994
balta_sau_eco,bench_quarter_to_ns,1440.31
balta_sau_eco,bench_return_to_data_cycles,2
balta_sau_eco,bench_workload_from_ns,37.724
balta_sau_eco,bench_workload_to_ns,1898.45
balta_sau_eco,cell_area_um2,15643.3
balta_sau_eco,core_area_um2,25817.4
balta_sau_eco,die_area_um2,26530.5
balta_sau_eco,excepted_endpoints,612
balta_sau_eco,exceptions,20
balta_sau_eco,hold_slack_ns,0.002341
balta_sau_eco,max_delays_ns,3.309
balta_sau_eco,period_ns,0.909
balta_sau_eco,power_mw,263.871
balta_sau_eco,setup_slack_ns,0.030577
balta_sau_eco,synth_cells,88501
balta_sau_eco,timed_endpoints,123268
balta_sau_eco,wire_length_um,1.13796e+06
