name,figure,value
hbf_slice,bench_apply_latency_cycles,8
hbf_slice,bench_qr_group_cycles,347
hbf_slice,bench_symbol_cycles,6336
hbf_slice,cell_area_um2,6158.17
hbf_slice,core_area_um2,22729.2
hbf_slice,die_area_um2,23390.9
hbf_slice,excepted_endpoints,0
hbf_slice,exceptions,1
hbf_slice,hold_slack_ns,0.010435
hbf_slice,period_ns,0.8138
hbf_slice,power_mw,59.742
hbf_slice,setup_slack_ns,0.018689
hbf_slice,synth_cells,36825
hbf_slice,timed_endpoints,33252
hbf_slice,wire_length_um,421769
hbf_slice_eco,bench_apply_latency_cycles,8
hbf_slice_eco,bench_qr_group_cycles,347
hbf_slice_eco,bench_symbol_cycles,6336
hbf_slice_eco,cell_area_um2,6229.74
hbf_slice_eco,core_area_um2,22729.2
hbf_slice_eco,die_area_um2,23390.9
hbf_slice_eco,excepted_endpoints,0
hbf_slice_eco,exceptions,1
hbf_slice_eco,hold_slack_ns,0.007586
hbf_slice_eco,period_ns,0.8138
hbf_slice_eco,power_mw,60.2236
hbf_slice_eco,setup_slack_ns,0.016431
hbf_slice_eco,synth_cells,36825
hbf_slice_eco,timed_endpoints,33252
hbf_slice_eco,wire_length_um,456871
hbf_top,bench_apply_latency_cycles,8
hbf_top,bench_qr_group_cycles,347
hbf_top,bench_symbol_cycles,6336
hbf_top,cell_area_um2,6937.47
hbf_top,core_area_um2,140238
hbf_top,die_area_um2,140622
hbf_top,excepted_endpoints,72
hbf_top,exceptions,2
hbf_top,hold_slack_ns,0.007994
hbf_top,period_ns,0.8138
hbf_top,power_mw,281.053
hbf_top,setup_slack_ns,0.01449
hbf_top,synth_cells,34174
hbf_top,timed_endpoints,41340
hbf_top,wire_length_um,516145
hbf_top_eco,bench_apply_latency_cycles,8
hbf_top_eco,bench_qr_group_cycles,347
hbf_top_eco,bench_symbol_cycles,6336
hbf_top_eco,cell_area_um2,7007.56
hbf_top_eco,core_area_um2,140238
hbf_top_eco,die_area_um2,140622
hbf_top_eco,excepted_endpoints,72
hbf_top_eco,exceptions,2
hbf_top_eco,hold_slack_ns,0.006378
hbf_top_eco,period_ns,0.8138
hbf_top_eco,power_mw,283.36
hbf_top_eco,setup_slack_ns,0.02531
hbf_top_eco,synth_cells,33792
hbf_top_eco,timed_endpoints,41330
hbf_top_eco,wire_length_um,515917
