name,figure,value
iris_tsnt,bench_cycles,7200
iris_tsnt,bench_events_per_us,150
iris_tsnt,bench_latency_max_cycles,48
iris_tsnt,bench_latency_min_cycles,48
iris_tsnt,cell_area_um2,4505.96
iris_tsnt,core_area_um2,87474.4
iris_tsnt,die_area_um2,88783.6
iris_tsnt,excepted_endpoints,40
iris_tsnt,exceptions,8
iris_tsnt,hold_slack_ns,0.010085
iris_tsnt,max_delays_ns,5.889
iris_tsnt,period_ns,0.889
iris_tsnt,power_mw,96.9411
iris_tsnt,setup_slack_ns,0.011423
iris_tsnt,synth_cells,20487
iris_tsnt,timed_endpoints,24444
iris_tsnt,wire_length_um,559598
tsn_port,bench_cycles,7200
tsn_port,bench_events_per_us,150
tsn_port,bench_latency_max_cycles,48
tsn_port,bench_latency_min_cycles,48
tsn_port,cell_area_um2,5467.78
tsn_port,core_area_um2,9769.07
tsn_port,die_area_um2,10215.3
tsn_port,excepted_endpoints,0
tsn_port,exceptions,2
tsn_port,hold_slack_ns,0.008558
tsn_port,period_ns,0.889
tsn_port,power_mw,6.70506
tsn_port,setup_slack_ns,0.013246
tsn_port,synth_cells,25276
tsn_port,timed_endpoints,28438
tsn_port,wire_length_um,199488
