name,figure,value
tile_column,bench_cdef_access_per_kcycle,1231
tile_column,bench_cdef_read_latency_cycles,5
tile_column,bench_ctx_read_latency_cycles,4
tile_column,bench_ctx_update_per_kcycle,500
tile_column,bench_lr_access_per_kcycle,1470
tile_column,bench_lr_read_latency_cycles,5
tile_column,cell_area_um2,8478.56
tile_column,core_area_um2,35394.4
tile_column,die_area_um2,36227.9
tile_column,excepted_endpoints,0
tile_column,exceptions,4
tile_column,hold_slack_ns,-0.045789
tile_column,period_ns,1
tile_column,power_mw,90.8299
tile_column,setup_slack_ns,-0.186275
tile_column,synth_cells,47934
tile_column,timed_endpoints,41782
tile_column,wire_length_um,660098
