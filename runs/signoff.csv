name,figure,value
fpc,bench_dot_pairs_per_kcycle,4000
fpc,bench_fma_per_kcycle,599
fpc,bench_lanes,3
fpc,cell_area_um2,7384.54
fpc,core_area_um2,26734.2
fpc,die_area_um2,26810.4
fpc,excepted_endpoints,126
fpc,exceptions,6
fpc,fma_per_lane_kcycle,199.667
fpc,hold_slack_ns,0.012246
fpc,max_delays_ns,1.25
fpc,period_ns,1.25
fpc,power_mw,55.6221
fpc,setup_slack_ns,0.119011
fpc,synth_cells,42576
fpc,timed_endpoints,38034
fpc,wire_length_um,318829
fpc_1ghz,bench_dot_pairs_per_kcycle,4000
fpc_1ghz,bench_fma_per_kcycle,599
fpc_1ghz,bench_lanes,3
fpc_1ghz,cell_area_um2,7512.1
fpc_1ghz,core_area_um2,26734.2
fpc_1ghz,die_area_um2,26810.4
fpc_1ghz,excepted_endpoints,126
fpc_1ghz,exceptions,6
fpc_1ghz,fma_per_lane_kcycle,199.667
fpc_1ghz,hold_slack_ns,0.012465
fpc_1ghz,max_delays_ns,1
fpc_1ghz,period_ns,1
fpc_1ghz,power_mw,64.7191
fpc_1ghz,setup_slack_ns,0.110969
fpc_1ghz,synth_cells,43087
fpc_1ghz,timed_endpoints,38034
fpc_1ghz,wire_length_um,317390
