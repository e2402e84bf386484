name,figure,value
seg,bench_line_pitch_cycles,3584
seg,bench_line_pixels,5120
seg,bench_lines,32
seg,bench_stall_cycles,0
seg,bench_workload_end_ns,1.45834e+06
seg,bench_workload_start_ns,8388
seg,cell_area_um2,385262
seg,core_area_um2,6.15538e+06
seg,die_area_um2,6.28946e+06
seg,excepted_endpoints,20048
seg,exceptions,17
seg,hold_slack_ns,0.095185
seg,max_delays_ns,12.5
seg,period_ns,12.5
seg,power_mw,112.419
seg,setup_slack_ns,1.18032
seg,synth_cells,26577
seg,timed_endpoints,38409
seg,wire_length_um,1.96178e+06
seg100,bench_line_pitch_cycles,3584
seg100,bench_line_pixels,5120
seg100,bench_lines,32
seg100,bench_stall_cycles,0
seg100,bench_workload_end_ns,1.16704e+06
seg100,bench_workload_start_ns,7080
seg100,cell_area_um2,392603
seg100,core_area_um2,6.15538e+06
seg100,die_area_um2,6.28946e+06
seg100,excepted_endpoints,20028
seg100,exceptions,17
seg100,hold_slack_ns,0.077788
seg100,max_delays_ns,10
seg100,period_ns,10
seg100,power_mw,141.442
seg100,setup_slack_ns,1.08855
seg100,synth_cells,27222
seg100,timed_endpoints,38379
seg100,wire_length_um,1.96093e+06
seg_eco,bench_line_pitch_cycles,3584
seg_eco,bench_line_pixels,5120
seg_eco,bench_lines,32
seg_eco,bench_stall_cycles,0
seg_eco,bench_workload_end_ns,1.45834e+06
seg_eco,bench_workload_start_ns,8388
seg_eco,cell_area_um2,385611
seg_eco,core_area_um2,6.15538e+06
seg_eco,die_area_um2,6.28946e+06
seg_eco,excepted_endpoints,20048
seg_eco,exceptions,17
seg_eco,hold_slack_ns,0.095185
seg_eco,max_delays_ns,12.5
seg_eco,period_ns,12.5
seg_eco,power_mw,112.42
seg_eco,setup_slack_ns,1.18031
seg_eco,synth_cells,26625
seg_eco,timed_endpoints,38409
seg_eco,wire_length_um,1.96348e+06
