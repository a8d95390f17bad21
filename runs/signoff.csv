name,figure,value
care_raster,bench_fetch_hold_cycles,828
care_raster,bench_fetch_loop_cycles,4
care_raster,bench_first_tile_latency_cycles,79
care_raster,bench_tile_interval_cycles,64
care_raster,cell_area_um2,7055.54
care_raster,core_area_um2,20969.1
care_raster,die_area_um2,21616.7
care_raster,excepted_endpoints,592
care_raster,exceptions,14
care_raster,hold_slack_ns,0.004977
care_raster,max_delays_ns,11.943
care_raster,period_ns,0.943
care_raster,power_mw,128.905
care_raster,setup_slack_ns,0.115251
care_raster,synth_cells,39326
care_raster,timed_endpoints,41646
care_raster,wire_length_um,433373
care_raster-eco,bench_fetch_hold_cycles,622
care_raster-eco,bench_fetch_loop_cycles,4
care_raster-eco,bench_first_tile_latency_cycles,84
care_raster-eco,bench_tile_interval_cycles,64
care_raster-eco,cell_area_um2,6661.78
care_raster-eco,core_area_um2,20969.1
care_raster-eco,die_area_um2,21616.7
care_raster-eco,excepted_endpoints,588
care_raster-eco,exceptions,14
care_raster-eco,hold_slack_ns,0.000699
care_raster-eco,max_delays_ns,11.943
care_raster-eco,period_ns,0.943
care_raster-eco,power_mw,128.078
care_raster-eco,setup_slack_ns,0.000803
care_raster-eco,synth_cells,36858
care_raster-eco,timed_endpoints,40262
care_raster-eco,wire_length_um,379850
care_raster_1200,bench_fetch_hold_cycles,867
care_raster_1200,bench_fetch_loop_cycles,4
care_raster_1200,bench_first_tile_latency_cycles,74
care_raster_1200,bench_tile_interval_cycles,64
care_raster_1200,cell_area_um2,7055.54
care_raster_1200,core_area_um2,20969.1
care_raster_1200,die_area_um2,21616.7
care_raster_1200,excepted_endpoints,592
care_raster_1200,exceptions,14
care_raster_1200,hold_slack_ns,0.004977
care_raster_1200,max_delays_ns,11.833
care_raster_1200,period_ns,0.833
care_raster_1200,power_mw,140.233
care_raster_1200,setup_slack_ns,0.005251
care_raster_1200,synth_cells,39326
care_raster_1200,timed_endpoints,41646
care_raster_1200,wire_length_um,433373
