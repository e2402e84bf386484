name,figure,value
seg,bench_line_pitch_cycles,3584
seg,bench_line_pixels,5120
seg,bench_lines,32
seg,bench_stall_cycles,0
seg,bench_workload_end_ns,1.45851e+06
seg,bench_workload_start_ns,8388
seg,cell_area_um2,335432
seg,core_area_um2,6.17542e+06
seg,die_area_um2,6.30913e+06
seg,excepted_endpoints,17746
seg,exceptions,17
seg,hold_slack_ns,0.08037
seg,max_delays_ns,12.5
seg,period_ns,12.5
seg,power_mw,117.261
seg,setup_slack_ns,1.10344
seg,synth_cells,22331
seg,timed_endpoints,34290
seg,wire_length_um,1.67694e+06
