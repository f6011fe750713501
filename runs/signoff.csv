name,figure,value
fpc,bench_dot_pairs_per_kcycle,4000
fpc,bench_fma_per_kcycle,599
fpc,bench_lanes,3
fpc,cell_area_um2,6865.39
fpc,cell_power_mw,11.9336
fpc,core_area_um2,26734.2
fpc,die_area_um2,26810.4
fpc,excepted_endpoints,126
fpc,exceptions,6
fpc,fma_per_lane_kcycle,199.667
fpc,hold_slack_ns,0.006488
fpc,max_delays_ns,1.25
fpc,period_ns,1.25
fpc,power_mw,50.0569
fpc,setup_slack_ns,0.122601
fpc,synth_cells,36508
fpc,timed_endpoints,38688
fpc,wire_length_um,292918
fpc_1ghz,bench_dot_pairs_per_kcycle,4000
fpc_1ghz,bench_fma_per_kcycle,599
fpc_1ghz,bench_lanes,3
fpc_1ghz,cell_area_um2,6921.27
fpc_1ghz,cell_power_mw,14.924
fpc_1ghz,core_area_um2,26734.2
fpc_1ghz,die_area_um2,26810.4
fpc_1ghz,excepted_endpoints,126
fpc_1ghz,exceptions,6
fpc_1ghz,fma_per_lane_kcycle,199.667
fpc_1ghz,hold_slack_ns,0.013175
fpc_1ghz,max_delays_ns,1
fpc_1ghz,period_ns,1
fpc_1ghz,power_mw,57.3934
fpc_1ghz,setup_slack_ns,0.087556
fpc_1ghz,synth_cells,37127
fpc_1ghz,timed_endpoints,38688
fpc_1ghz,wire_length_um,292815
fpc_4lane,bench_dot_pairs_per_kcycle,4000
fpc_4lane,bench_fma_per_kcycle,800
fpc_4lane,bench_lanes,4
fpc_4lane,cell_area_um2,8339.5
fpc_4lane,cell_power_mw,13.2226
fpc_4lane,core_area_um2,31288.9
fpc_4lane,die_area_um2,31378
fpc_4lane,excepted_endpoints,126
fpc_4lane,exceptions,6
fpc_4lane,fma_per_lane_kcycle,200
fpc_4lane,hold_slack_ns,0.006542
fpc_4lane,max_delays_ns,1.25
fpc_4lane,period_ns,1.25
fpc_4lane,power_mw,57.6099
fpc_4lane,setup_slack_ns,0.125144
fpc_4lane,synth_cells,43570
fpc_4lane,timed_endpoints,46206
fpc_4lane,wire_length_um,374134
fpc_eco1,bench_dot_pairs_per_kcycle,4000
fpc_eco1,bench_fma_per_kcycle,599
fpc_eco1,bench_lanes,3
fpc_eco1,cell_area_um2,7404.96
fpc_eco1,core_area_um2,26734.2
fpc_eco1,die_area_um2,26810.4
fpc_eco1,excepted_endpoints,126
fpc_eco1,exceptions,6
fpc_eco1,fma_per_lane_kcycle,199.667
fpc_eco1,hold_slack_ns,0.010017
fpc_eco1,max_delays_ns,1.25
fpc_eco1,period_ns,1.25
fpc_eco1,power_mw,55.68
fpc_eco1,setup_slack_ns,0.15441
fpc_eco1,synth_cells,42366
fpc_eco1,timed_endpoints,38038
fpc_eco1,wire_length_um,318959
