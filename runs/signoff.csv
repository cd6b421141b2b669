name,figure,value
fre_tile,bench_cycles,1424
fre_tile,bench_lane_rate_pct,100
fre_tile,bench_latency_cycles,12
fre_tile,bench_lsb_image_gain,0.9932
fre_tile,bench_lsb_residual,0.0039
fre_tile,bench_samples_checked,6620
fre_tile,bench_usb_gain,0.9932
fre_tile,bench_usb_image,0.0039
fre_tile,cell_area_um2,2683.71
fre_tile,core_area_um2,4340.17
fre_tile,die_area_um2,4629.44
fre_tile,excepted_endpoints,0
fre_tile,exceptions,1
fre_tile,hold_slack_ns,0.006924
fre_tile,period_ns,1
fre_tile,power_mw,11.5647
fre_tile,setup_slack_ns,0.005063
fre_tile,synth_cells,17662
fre_tile,timed_endpoints,13509
fre_tile,wire_length_um,56088.7
fre_top,bench_lane_rate_pct,100
fre_top,bench_latency_cycles,147
fre_top,bench_samples_per_cycle,5
fre_top,bench_scan_probe_ns,8215
fre_top,cell_area_um2,3329.93
fre_top,core_area_um2,81704.2
fre_top,die_area_um2,83290.4
fre_top,excepted_endpoints,1102
fre_top,exceptions,13
fre_top,hold_slack_ns,0.007298
fre_top,max_delays_ns,1
fre_top,period_ns,1
fre_top,power_mw,157.859
fre_top,setup_slack_ns,0.010503
fre_top,synth_cells,19120
fre_top,timed_endpoints,18486
fre_top,wire_length_um,401473
