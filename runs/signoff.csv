name,figure,value
paint_slice,bench_busy_end_ns,144823
paint_slice,bench_busy_start_ns,56364
paint_slice,bench_idle_end_ns,169017
paint_slice,bench_idle_start_ns,146793
paint_slice,bench_pixels_per_cycle,3.577
paint_slice,bench_span_latency_cycles,44
paint_slice,cell_area_um2,742701
paint_slice,core_area_um2,1.14575e+06
paint_slice,die_area_um2,1.16482e+06
paint_slice,excepted_endpoints,0
paint_slice,exceptions,5
paint_slice,hold_slack_ns,0.038679
paint_slice,period_ns,7.407
paint_slice,power_mw,27.3945
paint_slice,setup_slack_ns,0.009101
paint_slice,synth_cells,44874
paint_slice,timed_endpoints,17503
paint_slice,wire_length_um,1.65064e+06
