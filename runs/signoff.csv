name,figure,value
shavano_mir,bench_filter_latency_cycles,4
shavano_mir,bench_replay_context_cycles,2
shavano_mir,bench_rx_delta_cycles,6
shavano_mir,bench_tx_delta_cycles,6
shavano_mir,cell_area_um2,9923.05
shavano_mir,core_area_um2,80271.6
shavano_mir,die_area_um2,81575.7
shavano_mir,excepted_endpoints,328
shavano_mir,exceptions,16
shavano_mir,hold_slack_ns,0.011024
shavano_mir,max_delays_ns,6.111
shavano_mir,period_ns,1.111
shavano_mir,power_mw,103.531
shavano_mir,setup_slack_ns,0.120262
shavano_mir,synth_cells,50418
shavano_mir,timed_endpoints,58888
shavano_mir,wire_length_um,853763
shavano_mir_1100,bench_filter_latency_cycles,4
shavano_mir_1100,bench_replay_context_cycles,2
shavano_mir_1100,bench_rx_delta_cycles,6
shavano_mir_1100,bench_tx_delta_cycles,6
shavano_mir_1100,cell_area_um2,9595.13
shavano_mir_1100,core_area_um2,80271.6
shavano_mir_1100,die_area_um2,81575.7
shavano_mir_1100,excepted_endpoints,328
shavano_mir_1100,exceptions,16
shavano_mir_1100,hold_slack_ns,0.011529
shavano_mir_1100,max_delays_ns,5.909
shavano_mir_1100,period_ns,0.909
shavano_mir_1100,power_mw,125.955
shavano_mir_1100,setup_slack_ns,0.070784
shavano_mir_1100,synth_cells,50393
shavano_mir_1100,timed_endpoints,59036
shavano_mir_1100,wire_length_um,848442
shavano_mir_1k,bench_filter_latency_cycles,4
shavano_mir_1k,bench_replay_context_cycles,2
shavano_mir_1k,bench_rx_delta_cycles,6
shavano_mir_1k,bench_tx_delta_cycles,6
shavano_mir_1k,cell_area_um2,11247.1
shavano_mir_1k,core_area_um2,102387
shavano_mir_1k,die_area_um2,103859
shavano_mir_1k,excepted_endpoints,328
shavano_mir_1k,exceptions,16
shavano_mir_1k,hold_slack_ns,0.012847
shavano_mir_1k,max_delays_ns,6.111
shavano_mir_1k,period_ns,1.111
shavano_mir_1k,power_mw,141.573
shavano_mir_1k,setup_slack_ns,0.105674
shavano_mir_1k,synth_cells,59707
shavano_mir_1k,timed_endpoints,68900
shavano_mir_1k,wire_length_um,1.13464e+06
shavano_mir_eco,bench_filter_latency_cycles,4
shavano_mir_eco,bench_replay_context_cycles,2
shavano_mir_eco,bench_rx_delta_cycles,6
shavano_mir_eco,bench_tx_delta_cycles,6
shavano_mir_eco,cell_area_um2,9931.2
shavano_mir_eco,core_area_um2,80271.6
shavano_mir_eco,die_area_um2,81575.7
shavano_mir_eco,excepted_endpoints,328
shavano_mir_eco,exceptions,16
shavano_mir_eco,hold_slack_ns,0.015757
shavano_mir_eco,max_delays_ns,6.111
shavano_mir_eco,period_ns,1.111
shavano_mir_eco,power_mw,103.311
shavano_mir_eco,setup_slack_ns,0.141493
shavano_mir_eco,synth_cells,49801
shavano_mir_eco,timed_endpoints,58872
shavano_mir_eco,wire_length_um,883808
shavano_mir_metal_eco,bench_filter_latency_cycles,4
shavano_mir_metal_eco,bench_replay_context_cycles,2
shavano_mir_metal_eco,bench_rx_delta_cycles,6
shavano_mir_metal_eco,bench_tx_delta_cycles,6
shavano_mir_metal_eco,cell_area_um2,9923.05
shavano_mir_metal_eco,core_area_um2,80271.6
shavano_mir_metal_eco,die_area_um2,81575.7
shavano_mir_metal_eco,excepted_endpoints,328
shavano_mir_metal_eco,exceptions,16
shavano_mir_metal_eco,hold_slack_ns,0.010797
shavano_mir_metal_eco,max_delays_ns,6.111
shavano_mir_metal_eco,period_ns,1.111
shavano_mir_metal_eco,power_mw,103.532
shavano_mir_metal_eco,setup_slack_ns,0.113389
shavano_mir_metal_eco,synth_cells,50241
shavano_mir_metal_eco,timed_endpoints,58892
shavano_mir_metal_eco,wire_length_um,854555
