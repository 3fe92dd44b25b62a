name,figure,value
gtr_tile,bench_cycles,5704
gtr_tile,bench_loop_latency_cycles,16
gtr_tile,bench_samples_per_cycle,8
gtr_tile,bench_window_end_ns,4278.7
gtr_tile,bench_window_start_ns,981.5
gtr_tile,cell_area_um2,2359.61
gtr_tile,core_area_um2,3621.99
gtr_tile,die_area_um2,3753.15
gtr_tile,excepted_endpoints,0
gtr_tile,exceptions,2
gtr_tile,hold_slack_ns,0.006476
gtr_tile,period_ns,0.941
gtr_tile,power_mw,8.91009
gtr_tile,setup_slack_ns,0.022039
gtr_tile,synth_cells,15264
gtr_tile,timed_endpoints,9980
gtr_tile,wire_length_um,51334.2
gtr_tile_eco1,bench_cycles,5704
gtr_tile_eco1,bench_loop_latency_cycles,16
gtr_tile_eco1,bench_samples_per_cycle,8
gtr_tile_eco1,bench_window_end_ns,4278.7
gtr_tile_eco1,bench_window_start_ns,981.5
gtr_tile_eco1,cell_area_um2,2489.33
gtr_tile_eco1,core_area_um2,3621.99
gtr_tile_eco1,die_area_um2,3753.15
gtr_tile_eco1,excepted_endpoints,0
gtr_tile_eco1,exceptions,2
gtr_tile_eco1,hold_slack_ns,0.010332
gtr_tile_eco1,period_ns,0.941
gtr_tile_eco1,power_mw,8.95826
gtr_tile_eco1,setup_slack_ns,0.010079
gtr_tile_eco1,synth_cells,15899
gtr_tile_eco1,timed_endpoints,10300
gtr_tile_eco1,wire_length_um,67464
gtr_tile_vt,bench_cycles,5704
gtr_tile_vt,bench_loop_latency_cycles,16
gtr_tile_vt,bench_samples_per_cycle,8
gtr_tile_vt,bench_window_end_ns,4278.7
gtr_tile_vt,bench_window_start_ns,981.5
gtr_tile_vt,cell_area_um2,2359.61
gtr_tile_vt,core_area_um2,3621.99
gtr_tile_vt,die_area_um2,3753.15
gtr_tile_vt,excepted_endpoints,0
gtr_tile_vt,exceptions,2
gtr_tile_vt,hold_slack_ns,0.006476
gtr_tile_vt,period_ns,0.941
gtr_tile_vt,power_mw,8.76757
gtr_tile_vt,setup_slack_ns,0.01666
gtr_tile_vt,synth_cells,15264
gtr_tile_vt,timed_endpoints,9980
gtr_tile_vt,wire_length_um,51334.2
gtr_top,bench_cycles,5704
gtr_top,bench_loop_latency_cycles,16
gtr_top,bench_samples_per_cycle,8
gtr_top,bench_window_end_ns,4278.7
gtr_top,bench_window_start_ns,981.5
gtr_top,cell_area_um2,4229.34
gtr_top,core_area_um2,50629.6
gtr_top,die_area_um2,51129.2
gtr_top,excepted_endpoints,896
gtr_top,exceptions,9
gtr_top,hold_slack_ns,0.005584
gtr_top,max_delays_ns,40.823
gtr_top,period_ns,0.941
gtr_top,power_mw,144.523
gtr_top,setup_slack_ns,0.016664
gtr_top,synth_cells,20461
gtr_top,timed_endpoints,25872
gtr_top,wire_length_um,266688
gtr_top_eco1,bench_cycles,5704
gtr_top_eco1,bench_loop_latency_cycles,16
gtr_top_eco1,bench_samples_per_cycle,8
gtr_top_eco1,bench_window_end_ns,4278.7
gtr_top_eco1,bench_window_start_ns,981.5
gtr_top_eco1,cell_area_um2,4229.34
gtr_top_eco1,core_area_um2,50629.6
gtr_top_eco1,die_area_um2,51129.2
gtr_top_eco1,excepted_endpoints,896
gtr_top_eco1,exceptions,9
gtr_top_eco1,hold_slack_ns,0.005528
gtr_top_eco1,max_delays_ns,40.823
gtr_top_eco1,period_ns,0.941
gtr_top_eco1,power_mw,144.858
gtr_top_eco1,setup_slack_ns,0.008048
gtr_top_eco1,synth_cells,20461
gtr_top_eco1,timed_endpoints,25872
gtr_top_eco1,wire_length_um,266688
gtr_top_vt,bench_cycles,5704
gtr_top_vt,bench_loop_latency_cycles,16
gtr_top_vt,bench_samples_per_cycle,8
gtr_top_vt,bench_window_end_ns,4278.7
gtr_top_vt,bench_window_start_ns,981.5
gtr_top_vt,cell_area_um2,4229.34
gtr_top_vt,core_area_um2,50629.6
gtr_top_vt,die_area_um2,51129.2
gtr_top_vt,excepted_endpoints,896
gtr_top_vt,exceptions,9
gtr_top_vt,hold_slack_ns,0.005528
gtr_top_vt,max_delays_ns,40.823
gtr_top_vt,period_ns,0.941
gtr_top_vt,power_mw,143.332
gtr_top_vt,setup_slack_ns,0.008048
gtr_top_vt,synth_cells,20461
gtr_top_vt,timed_endpoints,25872
gtr_top_vt,wire_length_um,266688
