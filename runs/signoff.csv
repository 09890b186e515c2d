name,figure,value
depth_slice,bench_quad_latency_cycles,9
depth_slice,bench_quads_per_cycle,1
depth_slice,bench_spill_cycles,752
depth_slice,cell_area_um2,3000.88
depth_slice,core_area_um2,18328.3
depth_slice,die_area_um2,18925.4
depth_slice,excepted_endpoints,0
depth_slice,exceptions,2
depth_slice,hold_slack_ns,0.00634
depth_slice,period_ns,0.943
depth_slice,power_mw,25.5945
depth_slice,setup_slack_ns,0.039136
depth_slice,synth_cells,23346
depth_slice,timed_endpoints,10448
depth_slice,wire_length_um,269348
depth_slice_kit,bench_quad_latency_cycles,9
depth_slice_kit,bench_quads_per_cycle,1
depth_slice_kit,bench_spill_cycles,752
depth_slice_kit,cell_area_um2,3001.79
depth_slice_kit,changed_cells_pct,0.0352388
depth_slice_kit,core_area_um2,18328.3
depth_slice_kit,die_area_um2,18925.4
depth_slice_kit,excepted_endpoints,0
depth_slice_kit,exceptions,2
depth_slice_kit,hold_slack_ns,0.006739
depth_slice_kit,period_ns,0.943
depth_slice_kit,power_mw,25.6179
depth_slice_kit,setup_slack_ns,0.018072
depth_slice_kit,synth_cells,23346
depth_slice_kit,timed_endpoints,10448
depth_slice_kit,wire_length_um,269415
depth_unit,bench_quad_latency_cycles,9
depth_unit,bench_quads_per_cycle,1
depth_unit,bench_spill_cycles,752
depth_unit,cell_area_um2,9684.04
depth_unit,core_area_um2,222624
depth_unit,die_area_um2,224807
depth_unit,excepted_endpoints,5000
depth_unit,exceptions,12
depth_unit,hold_slack_ns,-0.010085
depth_unit,max_delays_ns,12.193
depth_unit,period_ns,0.943
depth_unit,power_mw,227.033
depth_unit,setup_slack_ns,-0.077377
depth_unit,synth_cells,37260
depth_unit,timed_endpoints,50792
depth_unit,wire_length_um,1.56096e+06
