name,figure,value
texture_cache,bench_clustered_quads_per_kcycle,1000
texture_cache,bench_gaps_quads_per_kcycle,1000
texture_cache,bench_hit_latency_cycles,6
texture_cache,bench_quads_per_kcycle,1000
texture_cache,bench_recent_longest_wait_cycles,170
texture_cache,bench_recent_quads_per_kcycle,1000
texture_cache,bench_sparse_longest_wait_cycles,986
texture_cache,bench_sparse_longest_wait_quads,961
texture_cache,bench_sparse_ready_longest_wait_cycles,1428
texture_cache,bench_tag_stall_cycles,2527
texture_cache,bench_tile_shuffled_quads_per_kcycle,999
texture_cache,bench_unequal_tiles_quads_per_kcycle,1000
texture_cache,cell_area_um2,19420.3
texture_cache,core_area_um2,46813.5
texture_cache,die_area_um2,47777.3
texture_cache,excepted_endpoints,3794
texture_cache,exceptions,10
texture_cache,hold_slack_ns,0.006298
texture_cache,max_delays_ns,1
texture_cache,period_ns,1
texture_cache,power_mw,102.621
texture_cache,setup_slack_ns,0.038982
texture_cache,synth_cells,109671
texture_cache,timed_endpoints,102658
texture_cache,wire_length_um,1.07326e+06
