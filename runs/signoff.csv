name,figure,value
qpc_slice,bench_event_latency_cycles,16
qpc_slice,bench_hot_qp_mpps,236.16
qpc_slice,cell_area_um2,3423.15
qpc_slice,core_area_um2,21582.7
qpc_slice,die_area_um2,21582.7
qpc_slice,excepted_endpoints,261
qpc_slice,exceptions,11
qpc_slice,hold_slack_ns,0.010044
qpc_slice,max_delays_ns,14.6324
qpc_slice,period_ns,0.941176
qpc_slice,power_mw,47.4325
qpc_slice,setup_slack_ns,0.034796
qpc_slice,synth_cells,18184
qpc_slice,timed_endpoints,16462
qpc_slice,wire_length_um,241888
qpc_top,bench_event_latency_cycles,16
qpc_top,bench_hot_qp_mpps,236.16
qpc_top,cell_area_um2,4461.19
qpc_top,core_area_um2,113162
qpc_top,die_area_um2,123205
qpc_top,excepted_endpoints,228
qpc_top,exceptions,18
qpc_top,hold_slack_ns,0.007844
qpc_top,max_delays_ns,15.9412
qpc_top,period_ns,0.941176
qpc_top,power_mw,217.031
qpc_top,setup_slack_ns,0.069382
qpc_top,synth_cells,18930
qpc_top,timed_endpoints,27674
qpc_top,wire_length_um,344739
