name,figure,value
texture_cache,bench_clustered_quads_per_kcycle,725
texture_cache,bench_hit_latency_cycles,6
texture_cache,bench_quads_per_kcycle,887
texture_cache,bench_unequal_tiles_quads_per_kcycle,1000
texture_cache,cell_area_um2,12126.7
texture_cache,core_area_um2,34210.4
texture_cache,die_area_um2,35030.9
texture_cache,excepted_endpoints,3280
texture_cache,exceptions,10
texture_cache,hold_slack_ns,0.009239
texture_cache,max_delays_ns,1
texture_cache,period_ns,1
texture_cache,power_mw,83.949
texture_cache,setup_slack_ns,0.051642
texture_cache,synth_cells,65913
texture_cache,timed_endpoints,66674
texture_cache,wire_length_um,613573
