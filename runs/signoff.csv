name,figure,value
gtr_tile,bench_cycles,5704
gtr_tile,bench_loop_latency_cycles,16
gtr_tile,bench_samples_per_cycle,8
gtr_tile,bench_window_end_ns,4278.7
gtr_tile,bench_window_start_ns,981.5
gtr_tile,cell_area_um2,2437.72
gtr_tile,core_area_um2,3621.99
gtr_tile,die_area_um2,3753.15
gtr_tile,excepted_endpoints,0
gtr_tile,exceptions,2
gtr_tile,hold_slack_ns,0.009425
gtr_tile,period_ns,0.941
gtr_tile,power_mw,9.1114
gtr_tile,setup_slack_ns,0.018083
gtr_tile,synth_cells,15384
gtr_tile,timed_endpoints,10240
gtr_tile,wire_length_um,51991.4
gtr_tile_vt,bench_cycles,5704
gtr_tile_vt,bench_loop_latency_cycles,16
gtr_tile_vt,bench_samples_per_cycle,8
gtr_tile_vt,bench_window_end_ns,4278.7
gtr_tile_vt,bench_window_start_ns,981.5
gtr_tile_vt,cell_area_um2,2437.72
gtr_tile_vt,core_area_um2,3621.99
gtr_tile_vt,die_area_um2,3753.15
gtr_tile_vt,excepted_endpoints,0
gtr_tile_vt,exceptions,2
gtr_tile_vt,hold_slack_ns,0.008874
gtr_tile_vt,period_ns,0.941
gtr_tile_vt,power_mw,8.96459
gtr_tile_vt,setup_slack_ns,0.012073
gtr_tile_vt,synth_cells,15384
gtr_tile_vt,timed_endpoints,10240
gtr_tile_vt,wire_length_um,51991.4
gtr_top,bench_cycles,5704
gtr_top,bench_loop_latency_cycles,16
gtr_top,bench_samples_per_cycle,8
gtr_top,bench_window_end_ns,4278.7
gtr_top,bench_window_start_ns,981.5
gtr_top,cell_area_um2,4253.19
gtr_top,core_area_um2,50629.6
gtr_top,die_area_um2,51129.2
gtr_top,excepted_endpoints,896
gtr_top,exceptions,9
gtr_top,hold_slack_ns,0.005216
gtr_top,max_delays_ns,40.823
gtr_top,period_ns,0.941
gtr_top,power_mw,146.179
gtr_top,setup_slack_ns,0.023362
gtr_top,synth_cells,20509
gtr_top,timed_endpoints,25872
gtr_top,wire_length_um,268737
gtr_top_vt,bench_cycles,5704
gtr_top_vt,bench_loop_latency_cycles,16
gtr_top_vt,bench_samples_per_cycle,8
gtr_top_vt,bench_window_end_ns,4278.7
gtr_top_vt,bench_window_start_ns,981.5
gtr_top_vt,cell_area_um2,4253.19
gtr_top_vt,core_area_um2,50629.6
gtr_top_vt,die_area_um2,51129.2
gtr_top_vt,excepted_endpoints,896
gtr_top_vt,exceptions,9
gtr_top_vt,hold_slack_ns,0.005216
gtr_top_vt,max_delays_ns,40.823
gtr_top_vt,period_ns,0.941
gtr_top_vt,power_mw,144.977
gtr_top_vt,setup_slack_ns,0.014435
gtr_top_vt,synth_cells,20509
gtr_top_vt,timed_endpoints,25872
gtr_top_vt,wire_length_um,268737
