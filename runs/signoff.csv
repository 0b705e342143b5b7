name,figure,value
qpc_slice,bench_event_latency_cycles,16
qpc_slice,bench_hot_qp_mpps,236.16
qpc_slice,cell_area_um2,3426.56
qpc_slice,core_area_um2,22176.2
qpc_slice,die_area_um2,22176.2
qpc_slice,excepted_endpoints,261
qpc_slice,exceptions,11
qpc_slice,hold_slack_ns,0.011395
qpc_slice,max_delays_ns,14.6324
qpc_slice,period_ns,0.941176
qpc_slice,power_mw,47.4459
qpc_slice,setup_slack_ns,0.031752
qpc_slice,synth_cells,18132
qpc_slice,timed_endpoints,16462
qpc_slice,wire_length_um,246651
qpc_slice-eco,bench_event_latency_cycles,16
qpc_slice-eco,bench_hot_qp_mpps,236.16
qpc_slice-eco,cell_area_um2,3434.71
qpc_slice-eco,core_area_um2,22176.2
qpc_slice-eco,die_area_um2,22176.2
qpc_slice-eco,excepted_endpoints,261
qpc_slice-eco,exceptions,11
qpc_slice-eco,hold_slack_ns,0.011154
qpc_slice-eco,max_delays_ns,14.6324
qpc_slice-eco,period_ns,0.941176
qpc_slice-eco,power_mw,47.4462
qpc_slice-eco,setup_slack_ns,0.026129
qpc_slice-eco,synth_cells,18210
qpc_slice-eco,timed_endpoints,16464
qpc_slice-eco,wire_length_um,247269
qpc_slice_1200,bench_event_latency_cycles,16
qpc_slice_1200,bench_hot_qp_mpps,266.73
qpc_slice_1200,cell_area_um2,3315.51
qpc_slice_1200,core_area_um2,22176.2
qpc_slice_1200,die_area_um2,22176.2
qpc_slice_1200,excepted_endpoints,261
qpc_slice_1200,exceptions,11
qpc_slice_1200,hold_slack_ns,0.009647
qpc_slice_1200,max_delays_ns,14.4167
qpc_slice_1200,period_ns,0.833333
qpc_slice_1200,power_mw,50.6438
qpc_slice_1200,setup_slack_ns,0.02558
qpc_slice_1200,synth_cells,18082
qpc_slice_1200,timed_endpoints,16466
qpc_slice_1200,wire_length_um,244046
qpc_top,bench_event_latency_cycles,16
qpc_top,bench_hot_qp_mpps,236.16
qpc_top,cell_area_um2,4421.75
qpc_top,core_area_um2,115911
qpc_top,die_area_um2,126081
qpc_top,excepted_endpoints,228
qpc_top,exceptions,18
qpc_top,hold_slack_ns,0.009714
qpc_top,max_delays_ns,15.9412
qpc_top,period_ns,0.941176
qpc_top,power_mw,216.663
qpc_top,setup_slack_ns,0.060951
qpc_top,synth_cells,19415
qpc_top,timed_endpoints,27674
qpc_top,wire_length_um,341554
qpc_top-eco,bench_event_latency_cycles,16
qpc_top-eco,bench_hot_qp_mpps,236.16
qpc_top-eco,cell_area_um2,4421.75
qpc_top-eco,core_area_um2,115911
qpc_top-eco,die_area_um2,126081
qpc_top-eco,excepted_endpoints,228
qpc_top-eco,exceptions,18
qpc_top-eco,hold_slack_ns,0.009714
qpc_top-eco,max_delays_ns,15.9412
qpc_top-eco,period_ns,0.941176
qpc_top-eco,power_mw,216.664
qpc_top-eco,setup_slack_ns,0.060951
qpc_top-eco,synth_cells,19415
qpc_top-eco,timed_endpoints,27674
qpc_top-eco,wire_length_um,341554
qpc_top_1200,bench_event_latency_cycles,16
qpc_top_1200,bench_hot_qp_mpps,266.73
qpc_top_1200,cell_area_um2,4278.87
qpc_top_1200,core_area_um2,115911
qpc_top_1200,die_area_um2,126081
qpc_top_1200,excepted_endpoints,228
qpc_top_1200,exceptions,18
qpc_top_1200,hold_slack_ns,0.006269
qpc_top_1200,max_delays_ns,15.8333
qpc_top_1200,period_ns,0.833333
qpc_top_1200,power_mw,231.663
qpc_top_1200,setup_slack_ns,0.038753
qpc_top_1200,synth_cells,18993
qpc_top_1200,timed_endpoints,27674
qpc_top_1200,wire_length_um,341557
