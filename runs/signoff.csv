name,figure,value
paint_gen,bench_busy_end_ns,146890
paint_gen,bench_busy_start_ns,56364
paint_gen,bench_idle_end_ns,171091
paint_gen,bench_idle_start_ns,148867
paint_gen,bench_pixels_per_cycle,3.495
paint_gen,bench_span_latency_cycles,42
paint_gen,cell_area_um2,994703
paint_gen,core_area_um2,8.7864e+06
paint_gen,die_area_um2,9.04684e+06
paint_gen,excepted_endpoints,12608
paint_gen,exceptions,15
paint_gen,hold_slack_ns,0.056422
paint_gen,max_delays_ns,47.407
paint_gen,period_ns,7.407
paint_gen,power_mw,161.417
paint_gen,setup_slack_ns,0.006529
paint_gen,synth_cells,38906
paint_gen,timed_endpoints,34541
paint_gen,wire_length_um,5.71694e+06
paint_slice,bench_busy_end_ns,146890
paint_slice,bench_busy_start_ns,56364
paint_slice,bench_idle_end_ns,171091
paint_slice,bench_idle_start_ns,148867
paint_slice,bench_pixels_per_cycle,3.495
paint_slice,bench_span_latency_cycles,42
paint_slice,cell_area_um2,745484
paint_slice,core_area_um2,1.14575e+06
paint_slice,die_area_um2,1.16482e+06
paint_slice,excepted_endpoints,0
paint_slice,exceptions,4
paint_slice,hold_slack_ns,0.06964
paint_slice,period_ns,7.407
paint_slice,power_mw,27.0189
paint_slice,setup_slack_ns,0.254924
paint_slice,synth_cells,44874
paint_slice,timed_endpoints,21840
paint_slice,wire_length_um,1.67884e+06
