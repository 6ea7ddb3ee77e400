name,figure,value
pinnacle_ctx,bench_apb_access_cycles,1
pinnacle_ctx,bench_apb_reset_first_access_cycles,3
pinnacle_ctx,bench_cdef_access_per_kcycle,1230
pinnacle_ctx,bench_cdef_read_latency_cycles,5
pinnacle_ctx,bench_core_reset_first_accept_max_cycles,49
pinnacle_ctx,bench_core_reset_first_accept_min_cycles,47
pinnacle_ctx,bench_ctx_read_latency_cycles,4
pinnacle_ctx,bench_ctx_update_per_kcycle,500
pinnacle_ctx,bench_lr_access_per_kcycle,1472
pinnacle_ctx,bench_lr_read_latency_cycles,5
pinnacle_ctx,bench_lr_seam_read_latency_cycles,5
pinnacle_ctx,bench_rw_to_read_cycles,6
pinnacle_ctx,bench_seam_write_to_read_cycles,8
pinnacle_ctx,cell_area_um2,1189.41
pinnacle_ctx,core_area_um2,211613
pinnacle_ctx,die_area_um2,213915
pinnacle_ctx,excepted_endpoints,1194
pinnacle_ctx,exceptions,12
pinnacle_ctx,hold_slack_ns,-0.00371
pinnacle_ctx,max_delays_ns,16
pinnacle_ctx,period_ns,1
pinnacle_ctx,power_mw,423.105
pinnacle_ctx,setup_slack_ns,-0.012527
pinnacle_ctx,synth_cells,3677
pinnacle_ctx,timed_endpoints,13285
pinnacle_ctx,wire_length_um,176275
tile_column,bench_apb_access_cycles,1
tile_column,bench_apb_reset_first_access_cycles,3
tile_column,bench_cdef_access_per_kcycle,1230
tile_column,bench_cdef_read_latency_cycles,5
tile_column,bench_core_reset_first_accept_max_cycles,49
tile_column,bench_core_reset_first_accept_min_cycles,47
tile_column,bench_ctx_read_latency_cycles,4
tile_column,bench_ctx_update_per_kcycle,500
tile_column,bench_lr_access_per_kcycle,1472
tile_column,bench_lr_read_latency_cycles,5
tile_column,bench_lr_seam_read_latency_cycles,5
tile_column,bench_rw_to_read_cycles,6
tile_column,bench_seam_write_to_read_cycles,8
tile_column,cell_area_um2,8622.52
tile_column,core_area_um2,35398.8
tile_column,die_area_um2,36232.6
tile_column,excepted_endpoints,0
tile_column,exceptions,4
tile_column,hold_slack_ns,0.006797
tile_column,period_ns,1
tile_column,power_mw,96.1815
tile_column,setup_slack_ns,-0.005693
tile_column,synth_cells,51595
tile_column,timed_endpoints,43054
tile_column,wire_length_um,681816
