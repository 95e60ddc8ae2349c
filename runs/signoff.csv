name,figure,value
hje_slice,bench_chain_step_pct,100
hje_slice,bench_probe_latency_cycles,9
hje_slice,cell_area_um2,3649.49
hje_slice,core_area_um2,27148.9
hje_slice,die_area_um2,27515.8
hje_slice,excepted_endpoints,0
hje_slice,exceptions,2
hje_slice,hold_slack_ns,0.010041
hje_slice,period_ns,0.938
hje_slice,power_mw,54.0078
hje_slice,setup_slack_ns,0.085625
hje_slice,synth_cells,17226
hje_slice,timed_endpoints,22896
hje_slice,wire_length_um,252676
hje_slice_eco,bench_chain_step_pct,100
hje_slice_eco,bench_probe_latency_cycles,9
hje_slice_eco,cell_area_um2,3703.42
hje_slice_eco,core_area_um2,27148.9
hje_slice_eco,die_area_um2,27515.8
hje_slice_eco,eco_changed_pct,1.90782
hje_slice_eco,excepted_endpoints,0
hje_slice_eco,exceptions,2
hje_slice_eco,hold_slack_ns,0.009468
hje_slice_eco,period_ns,0.938
hje_slice_eco,power_mw,54.0506
hje_slice_eco,setup_slack_ns,0.078889
hje_slice_eco,synth_cells,17480
hje_slice_eco,timed_endpoints,22908
hje_slice_eco,wire_length_um,257941
hje_top,bench_cycles,11633
hje_top,bench_probe_rate_pct,100
hje_top,bench_probe_window_end_ns,9832.6
hje_top,bench_probe_window_start_ns,2328.6
hje_top,cell_area_um2,4998.64
hje_top,core_area_um2,129066
hje_top,die_area_um2,129066
hje_top,excepted_endpoints,128
hje_top,exceptions,10
hje_top,hold_slack_ns,0.009827
hje_top,max_delays_ns,6.564
hje_top,period_ns,0.938
hje_top,power_mw,339.11
hje_top,setup_slack_ns,0.010246
hje_top,synth_cells,21284
hje_top,timed_endpoints,33726
hje_top,wire_length_um,400349
hje_top_eco,bench_cycles,11633
hje_top_eco,bench_probe_rate_pct,100
hje_top_eco,bench_probe_window_end_ns,9832.6
hje_top_eco,bench_probe_window_start_ns,2328.6
hje_top_eco,cell_area_um2,4998.64
hje_top_eco,core_area_um2,129066
hje_top_eco,die_area_um2,129066
hje_top_eco,excepted_endpoints,128
hje_top_eco,exceptions,10
hje_top_eco,hold_slack_ns,0.009827
hje_top_eco,max_delays_ns,6.564
hje_top_eco,period_ns,0.938
hje_top_eco,power_mw,339.282
hje_top_eco,setup_slack_ns,0.010246
hje_top_eco,synth_cells,21284
hje_top_eco,timed_endpoints,33726
hje_top_eco,wire_length_um,400349
