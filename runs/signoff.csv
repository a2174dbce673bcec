name,figure,value
topi_ovl,bench_frame_cycles,61469
topi_ovl,bench_frame_lines,64
topi_ovl,bench_frame_width,1920
topi_ovl,cell_area_um2,929671
topi_ovl,core_area_um2,4.40795e+06
topi_ovl,die_area_um2,4.50211e+06
topi_ovl,die_aspect,1.59115
topi_ovl,excepted_endpoints,1792
topi_ovl,exceptions,35
topi_ovl,frame_cycles_1080p,1.03729e+06
topi_ovl,hold_slack_ns,0.083466
topi_ovl,max_delays_ns,48.695
topi_ovl,period_ns,8.695
topi_ovl,power_mw,71.5662
topi_ovl,setup_slack_ns,0.370654
topi_ovl,synth_cells,43474
topi_ovl,timed_endpoints,56254
topi_ovl,wire_length_um,4.13334e+06
