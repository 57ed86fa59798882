name,figure,value
texture_cache,bench_clustered_quads_per_kcycle,1000
texture_cache,bench_gaps_quads_per_kcycle,1000
texture_cache,bench_hit_latency_cycles,6
texture_cache,bench_quads_per_kcycle,1000
texture_cache,bench_recent_longest_wait_cycles,164
texture_cache,bench_recent_quads_per_kcycle,1000
texture_cache,bench_sparse_longest_wait_cycles,907
texture_cache,bench_sparse_longest_wait_quads,926
texture_cache,bench_sparse_ready_longest_wait_cycles,1381
texture_cache,bench_tag_stall_cycles,2526
texture_cache,bench_tile_shuffled_quads_per_kcycle,1000
texture_cache,bench_unequal_tiles_quads_per_kcycle,1000
texture_cache,cell_area_um2,19743.9
texture_cache,core_area_um2,46813.5
texture_cache,die_area_um2,47777.3
texture_cache,excepted_endpoints,3794
texture_cache,exceptions,10
texture_cache,hold_slack_ns,0.0098
texture_cache,max_delays_ns,1
texture_cache,period_ns,1
texture_cache,power_mw,102.408
texture_cache,setup_slack_ns,0.038248
texture_cache,synth_cells,112026
texture_cache,timed_endpoints,103754
texture_cache,wire_length_um,1.07318e+06
