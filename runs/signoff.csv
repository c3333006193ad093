name,figure,value
carrier_router,bench_cycles,19282
carrier_router,bench_latency_cycles,529
carrier_router,bench_sample_period_cycles,40
carrier_router,bench_traffic_from_ns,64112
carrier_router,bench_traffic_to_ns,138584
carrier_router,cell_area_um2,1.13277e+06
carrier_router,core_area_um2,2.9628e+06
carrier_router,die_area_um2,3.0586e+06
carrier_router,excepted_endpoints,142
carrier_router,exceptions,11
carrier_router,hold_slack_ns,0.053732
carrier_router,max_delays_ns,27.2727
carrier_router,period_ns,7.2727
carrier_router,power_mw,60.3386
carrier_router,setup_slack_ns,0.77802
carrier_router,synth_cells,40564
carrier_router,timed_endpoints,60500
carrier_router,wire_length_um,3.47527e+06
