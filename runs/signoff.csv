name,figure,value
care_raster,bench_fetch_hold_cycles,622
care_raster,bench_fetch_loop_cycles,4
care_raster,bench_first_tile_latency_cycles,84
care_raster,bench_tile_interval_cycles,64
care_raster,cell_area_um2,6652.45
care_raster,core_area_um2,20969.1
care_raster,die_area_um2,21616.7
care_raster,excepted_endpoints,588
care_raster,exceptions,14
care_raster,hold_slack_ns,0.000699
care_raster,max_delays_ns,11.943
care_raster,period_ns,0.943
care_raster,power_mw,128.07
care_raster,setup_slack_ns,0.001298
care_raster,synth_cells,36768
care_raster,timed_endpoints,40262
care_raster,wire_length_um,377825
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
