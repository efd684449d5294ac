name,figure,value
rob_slice,bench_block_rate_pct,92.22
rob_slice,bench_cycles,25432
rob_slice,bench_held_slice_bypass_rate_pct,0
rob_slice,bench_held_slice_other_rate_pct,0
rob_slice,bench_held_slice_stall_cycles,201
rob_slice,bench_in_rate_pct,100
rob_slice,bench_inorder_latency_cycles,9
rob_slice,bench_out_peak,2
rob_slice,cell_area_um2,4065.88
rob_slice,core_area_um2,11223.6
rob_slice,die_area_um2,11698.5
rob_slice,excepted_endpoints,0
rob_slice,exceptions,5
rob_slice,hold_slack_ns,0.011135
rob_slice,period_ns,1.111
rob_slice,power_mw,22.1435
rob_slice,setup_slack_ns,0.030927
rob_slice,synth_cells,29610
rob_slice,timed_endpoints,25839
rob_slice,wire_length_um,227832
rob_top,bench_block_rate_pct,92.22
rob_top,bench_cycles,25432
rob_top,bench_held_slice_bypass_rate_pct,0
rob_top,bench_held_slice_other_rate_pct,0
rob_top,bench_held_slice_stall_cycles,201
rob_top,bench_in_rate_pct,100
rob_top,bench_inorder_latency_cycles,9
rob_top,bench_out_peak,2
rob_top,cell_area_um2,4262.1
rob_top,core_area_um2,90232.7
rob_top,die_area_um2,91606.3
rob_top,excepted_endpoints,5476
rob_top,exceptions,17
rob_top,hold_slack_ns,0.008296
rob_top,max_delays_ns,1
rob_top,period_ns,1.111
rob_top,power_mw,105.695
rob_top,setup_slack_ns,0.031179
rob_top,synth_cells,25895
rob_top,timed_endpoints,40348
rob_top,wire_length_um,344676
rob_top_eco,bench_block_rate_pct,92.22
rob_top_eco,bench_cycles,25432
rob_top_eco,bench_held_slice_bypass_rate_pct,0
rob_top_eco,bench_held_slice_other_rate_pct,0
rob_top_eco,bench_held_slice_stall_cycles,201
rob_top_eco,bench_in_rate_pct,100
rob_top_eco,bench_inorder_latency_cycles,9
rob_top_eco,bench_out_peak,2
rob_top_eco,cell_area_um2,4279.55
rob_top_eco,core_area_um2,90232.7
rob_top_eco,die_area_um2,91606.3
rob_top_eco,excepted_endpoints,5404
rob_top_eco,exceptions,17
rob_top_eco,hold_slack_ns,0.009615
rob_top_eco,max_delays_ns,1
rob_top_eco,period_ns,1.111
rob_top_eco,power_mw,105.965
rob_top_eco,setup_slack_ns,0.01196
rob_top_eco,synth_cells,25399
rob_top_eco,timed_endpoints,40092
rob_top_eco,wire_length_um,336196
