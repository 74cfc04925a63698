name,figure,value
iac_slice,bench_cache_hit_stream_ops_per_kcycle,1000
iac_slice,bench_cache_random_stream_ops_per_kcycle,1000
iac_slice,bench_hit_load_latency_cycles,9
iac_slice,bench_hot_texel_ops_per_kcycle,1000
iac_slice,bench_same_texel_ops_per_kcycle,1000
iac_slice,bench_spread_cache_atomic_requests_per_kcycle,4000
iac_slice,bench_spread_cache_random_atomic_dirty_requests_per_kcycle,4000
iac_slice,bench_spread_cache_random_atomic_requests_per_kcycle,4000
iac_slice,bench_spread_cache_random_dirty_requests_per_kcycle,4000
iac_slice,bench_spread_cache_random_eight_slices_atomic_dirty_requests_per_kcycle,4000
iac_slice,bench_spread_cache_random_eight_slices_atomic_requests_per_kcycle,4000
iac_slice,bench_spread_cache_random_eight_slices_requests_per_kcycle,4000
iac_slice,bench_spread_cache_random_requests_per_kcycle,4000
iac_slice,bench_spread_cache_requests_per_kcycle,4000
iac_slice,bench_spread_four_slices_requests_per_kcycle,4000
iac_slice,bench_spread_requests_per_kcycle,4000
iac_slice,bench_spread_window_requests_per_kcycle,4000
iac_slice,cell_area_um2,10429.3
iac_slice,core_area_um2,20349.5
iac_slice,die_area_um2,20545.9
iac_slice,excepted_endpoints,0
iac_slice,exceptions,2
iac_slice,hold_slack_ns,0.00472
iac_slice,period_ns,1.176
iac_slice,power_mw,34.2626
iac_slice,setup_slack_ns,0.002226
iac_slice,synth_cells,52464
iac_slice,timed_endpoints,54486
iac_slice,wire_length_um,504912
iac_top,bench_cache_hit_stream_ops_per_kcycle,1000
iac_top,bench_cache_random_stream_ops_per_kcycle,1000
iac_top,bench_hit_load_latency_cycles,9
iac_top,bench_hot_texel_ops_per_kcycle,1000
iac_top,bench_same_texel_ops_per_kcycle,1000
iac_top,bench_spread_cache_atomic_requests_per_kcycle,4000
iac_top,bench_spread_cache_random_atomic_dirty_requests_per_kcycle,4000
iac_top,bench_spread_cache_random_atomic_requests_per_kcycle,4000
iac_top,bench_spread_cache_random_dirty_requests_per_kcycle,4000
iac_top,bench_spread_cache_random_eight_slices_atomic_dirty_requests_per_kcycle,4000
iac_top,bench_spread_cache_random_eight_slices_atomic_requests_per_kcycle,4000
iac_top,bench_spread_cache_random_eight_slices_requests_per_kcycle,4000
iac_top,bench_spread_cache_random_requests_per_kcycle,4000
iac_top,bench_spread_cache_requests_per_kcycle,4000
iac_top,bench_spread_four_slices_requests_per_kcycle,4000
iac_top,bench_spread_requests_per_kcycle,4000
iac_top,bench_spread_window_requests_per_kcycle,4000
iac_top,cell_area_um2,14490.7
iac_top,core_area_um2,228375
iac_top,die_area_um2,228624
iac_top,excepted_endpoints,583
iac_top,exceptions,7
iac_top,hold_slack_ns,0.007315
iac_top,max_delays_ns,1.176
iac_top,period_ns,1.176
iac_top,power_mw,297.589
iac_top,setup_slack_ns,0.000235
iac_top,synth_cells,49529
iac_top,timed_endpoints,80791
iac_top,wire_length_um,1.53259e+06
