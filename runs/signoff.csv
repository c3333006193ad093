name,figure,value
carrier_router,bench_cycles,19282
carrier_router,bench_latency_cycles,529
carrier_router,bench_sample_period_cycles,40
carrier_router,bench_traffic_from_ns,64112
carrier_router,bench_traffic_to_ns,138584
carrier_router,cell_area_um2,1.14375e+06
carrier_router,core_area_um2,2.9628e+06
carrier_router,die_area_um2,3.0586e+06
carrier_router,excepted_endpoints,174
carrier_router,exceptions,11
carrier_router,hold_slack_ns,0.035361
carrier_router,max_delays_ns,27.2727
carrier_router,period_ns,7.2727
carrier_router,power_mw,55.1303
carrier_router,setup_slack_ns,1.4556
carrier_router,synth_cells,38948
carrier_router,timed_endpoints,61613
carrier_router,wire_length_um,3.44666e+06
carrier_router_160,bench_cycles,20265
carrier_router_160,bench_latency_cycles,529
carrier_router_160,bench_sample_period_cycles,40
carrier_router_160,bench_traffic_from_ns,61203
carrier_router_160,bench_traffic_to_ns,125203
carrier_router_160,cell_area_um2,1.14375e+06
carrier_router_160,core_area_um2,2.9628e+06
carrier_router_160,die_area_um2,3.0586e+06
carrier_router_160,excepted_endpoints,174
carrier_router_160,exceptions,11
carrier_router_160,hold_slack_ns,0.035361
carrier_router_160,max_delays_ns,26.25
carrier_router_160,period_ns,6.25
carrier_router_160,power_mw,64.0976
carrier_router_160,setup_slack_ns,0.432903
carrier_router_160,synth_cells,38948
carrier_router_160,timed_endpoints,61613
carrier_router_160,wire_length_um,3.44666e+06
carrier_router_c0,bench_cycles,19282
carrier_router_c0,bench_latency_cycles,529
carrier_router_c0,bench_sample_period_cycles,40
carrier_router_c0,bench_traffic_from_ns,64112
carrier_router_c0,bench_traffic_to_ns,138584
carrier_router_c0,cell_area_um2,1.15151e+06
carrier_router_c0,core_area_um2,2.78683e+06
carrier_router_c0,die_area_um2,2.87979e+06
carrier_router_c0,excepted_endpoints,174
carrier_router_c0,exceptions,11
carrier_router_c0,hold_slack_ns,0.045956
carrier_router_c0,max_delays_ns,27.2727
carrier_router_c0,period_ns,7.2727
carrier_router_c0,power_mw,55.1284
carrier_router_c0,setup_slack_ns,1.35386
carrier_router_c0,synth_cells,38829
carrier_router_c0,timed_endpoints,61164
carrier_router_c0,wire_length_um,3.34297e+06
carrier_router_c0_160,bench_cycles,20265
carrier_router_c0_160,bench_latency_cycles,529
carrier_router_c0_160,bench_sample_period_cycles,40
carrier_router_c0_160,bench_traffic_from_ns,61203
carrier_router_c0_160,bench_traffic_to_ns,125203
carrier_router_c0_160,cell_area_um2,1.15151e+06
carrier_router_c0_160,core_area_um2,2.78683e+06
carrier_router_c0_160,die_area_um2,2.87979e+06
carrier_router_c0_160,excepted_endpoints,174
carrier_router_c0_160,exceptions,11
carrier_router_c0_160,hold_slack_ns,0.045956
carrier_router_c0_160,max_delays_ns,26.25
carrier_router_c0_160,period_ns,6.25
carrier_router_c0_160,power_mw,64.1004
carrier_router_c0_160,setup_slack_ns,0.331158
carrier_router_c0_160,synth_cells,38829
carrier_router_c0_160,timed_endpoints,61164
carrier_router_c0_160,wire_length_um,3.34297e+06
carrier_router_c1,bench_cycles,19282
carrier_router_c1,bench_latency_cycles,529
carrier_router_c1,bench_sample_period_cycles,40
carrier_router_c1,bench_traffic_from_ns,64112
carrier_router_c1,bench_traffic_to_ns,138584
carrier_router_c1,cell_area_um2,1.14134e+06
carrier_router_c1,core_area_um2,2.78683e+06
carrier_router_c1,die_area_um2,2.87979e+06
carrier_router_c1,excepted_endpoints,174
carrier_router_c1,exceptions,11
carrier_router_c1,hold_slack_ns,0.054905
carrier_router_c1,max_delays_ns,27.2727
carrier_router_c1,period_ns,7.2727
carrier_router_c1,power_mw,54.8433
carrier_router_c1,setup_slack_ns,1.71906
carrier_router_c1,synth_cells,38935
carrier_router_c1,timed_endpoints,61220
carrier_router_c1,wire_length_um,3.52654e+06
carrier_router_c1_160,bench_cycles,20265
carrier_router_c1_160,bench_latency_cycles,529
carrier_router_c1_160,bench_sample_period_cycles,40
carrier_router_c1_160,bench_traffic_from_ns,61203
carrier_router_c1_160,bench_traffic_to_ns,125203
carrier_router_c1_160,cell_area_um2,1.14134e+06
carrier_router_c1_160,core_area_um2,2.78683e+06
carrier_router_c1_160,die_area_um2,2.87979e+06
carrier_router_c1_160,excepted_endpoints,174
carrier_router_c1_160,exceptions,11
carrier_router_c1_160,hold_slack_ns,0.054905
carrier_router_c1_160,max_delays_ns,26.25
carrier_router_c1_160,period_ns,6.25
carrier_router_c1_160,power_mw,63.7683
carrier_router_c1_160,setup_slack_ns,0.696357
carrier_router_c1_160,synth_cells,38935
carrier_router_c1_160,timed_endpoints,61220
carrier_router_c1_160,wire_length_um,3.52654e+06
carrier_router_c1_175,bench_cycles,20556
carrier_router_c1_175,bench_latency_cycles,529
carrier_router_c1_175,bench_sample_period_cycles,40
carrier_router_c1_175,bench_traffic_from_ns,57565
carrier_router_c1_175,bench_traffic_to_ns,116077
carrier_router_c1_175,cell_area_um2,1.14134e+06
carrier_router_c1_175,core_area_um2,2.78683e+06
carrier_router_c1_175,die_area_um2,2.87979e+06
carrier_router_c1_175,excepted_endpoints,174
carrier_router_c1_175,exceptions,11
carrier_router_c1_175,hold_slack_ns,0.054905
carrier_router_c1_175,max_delays_ns,25.714
carrier_router_c1_175,period_ns,5.714
carrier_router_c1_175,power_mw,69.7224
carrier_router_c1_175,setup_slack_ns,0.160357
carrier_router_c1_175,synth_cells,38935
carrier_router_c1_175,timed_endpoints,61220
carrier_router_c1_175,wire_length_um,3.52654e+06
carrier_router_compact,bench_cycles,19282
carrier_router_compact,bench_latency_cycles,529
carrier_router_compact,bench_sample_period_cycles,40
carrier_router_compact,bench_traffic_from_ns,64112
carrier_router_compact,bench_traffic_to_ns,138584
carrier_router_compact,cell_area_um2,1.14267e+06
carrier_router_compact,core_area_um2,2.92452e+06
carrier_router_compact,die_area_um2,3.0042e+06
carrier_router_compact,excepted_endpoints,174
carrier_router_compact,exceptions,11
carrier_router_compact,hold_slack_ns,0.0502
carrier_router_compact,max_delays_ns,27.2727
carrier_router_compact,period_ns,7.2727
carrier_router_compact,power_mw,54.752
carrier_router_compact,setup_slack_ns,1.45462
carrier_router_compact,synth_cells,38948
carrier_router_compact,timed_endpoints,61549
carrier_router_compact,wire_length_um,3.2817e+06
carrier_router_compact_160,bench_cycles,20265
carrier_router_compact_160,bench_latency_cycles,529
carrier_router_compact_160,bench_sample_period_cycles,40
carrier_router_compact_160,bench_traffic_from_ns,61203
carrier_router_compact_160,bench_traffic_to_ns,125203
carrier_router_compact_160,cell_area_um2,1.14267e+06
carrier_router_compact_160,core_area_um2,2.92452e+06
carrier_router_compact_160,die_area_um2,3.0042e+06
carrier_router_compact_160,excepted_endpoints,174
carrier_router_compact_160,exceptions,11
carrier_router_compact_160,hold_slack_ns,0.0502
carrier_router_compact_160,max_delays_ns,26.25
carrier_router_compact_160,period_ns,6.25
carrier_router_compact_160,power_mw,63.6577
carrier_router_compact_160,setup_slack_ns,0.431917
carrier_router_compact_160,synth_cells,38948
carrier_router_compact_160,timed_endpoints,61549
carrier_router_compact_160,wire_length_um,3.2817e+06
