name,figure,value
topi_ovl,bench_frame_cycles,61470
topi_ovl,bench_frame_lines,64
topi_ovl,bench_frame_width,1920
topi_ovl,bench_latency_cycles,15
topi_ovl,cell_area_um2,952702
topi_ovl,core_area_um2,4.40795e+06
topi_ovl,die_area_um2,4.50211e+06
topi_ovl,die_aspect,1.59115
topi_ovl,excepted_endpoints,1890
topi_ovl,exceptions,35
topi_ovl,frame_cycles_1080p,1.03731e+06
topi_ovl,hold_slack_ns,0.077529
topi_ovl,max_delays_ns,48.695
topi_ovl,period_ns,8.695
topi_ovl,power_mw,72.1775
topi_ovl,setup_slack_ns,0.401407
topi_ovl,synth_cells,43846
topi_ovl,timed_endpoints,56474
topi_ovl,wire_length_um,4.14494e+06
topi_ovl_1_0,bench_frame_cycles,61469
topi_ovl_1_0,bench_frame_lines,64
topi_ovl_1_0,bench_frame_width,1920
topi_ovl_1_0,cell_area_um2,897188
topi_ovl_1_0,core_area_um2,4.40795e+06
topi_ovl_1_0,die_area_um2,4.50211e+06
topi_ovl_1_0,die_aspect,1.59115
topi_ovl_1_0,excepted_endpoints,1764
topi_ovl_1_0,exceptions,35
topi_ovl_1_0,frame_cycles_1080p,1.03729e+06
topi_ovl_1_0,hold_slack_ns,0.05608
topi_ovl_1_0,max_delays_ns,48.695
topi_ovl_1_0,period_ns,8.695
topi_ovl_1_0,power_mw,71.2948
topi_ovl_1_0,setup_slack_ns,0.253529
topi_ovl_1_0,synth_cells,43474
topi_ovl_1_0,timed_endpoints,56214
topi_ovl_1_0,wire_length_um,4.1734e+06
topi_ovl_1_1,bench_frame_cycles,61469
topi_ovl_1_1,bench_frame_lines,64
topi_ovl_1_1,bench_frame_width,1920
topi_ovl_1_1,cell_area_um2,897188
topi_ovl_1_1,core_area_um2,4.40795e+06
topi_ovl_1_1,die_area_um2,4.50211e+06
topi_ovl_1_1,die_aspect,1.59115
topi_ovl_1_1,excepted_endpoints,1764
topi_ovl_1_1,exceptions,35
topi_ovl_1_1,frame_cycles_1080p,1.03729e+06
topi_ovl_1_1,hold_slack_ns,0.068297
topi_ovl_1_1,max_delays_ns,48.695
topi_ovl_1_1,period_ns,8.695
topi_ovl_1_1,power_mw,71.249
topi_ovl_1_1,setup_slack_ns,0.265172
topi_ovl_1_1,synth_cells,43474
topi_ovl_1_1,timed_endpoints,56214
topi_ovl_1_1,wire_length_um,4.1737e+06
