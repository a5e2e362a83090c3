name,figure,value
doha_lkp,bench_build_rows_per_cycle,1.0007
doha_lkp,bench_build_tag0_bound_eight_unused,2068
doha_lkp,bench_build_tag0_bound_one_unused,2041
doha_lkp,bench_build_tag0_bound_stretch_4_unused,2041
doha_lkp,bench_build_tag0_bound_stretch_5_unused,2041
doha_lkp,bench_build_tag0_bound_two_unused,2041
doha_lkp,bench_build_tag0_span_eight_unused,2186
doha_lkp,bench_build_tag0_span_one_unused,2041
doha_lkp,bench_build_tag0_span_stretch_4_unused,2041
doha_lkp,bench_build_tag0_span_stretch_5_unused,2062
doha_lkp,bench_build_tag0_span_two_unused,2041
doha_lkp,bench_fill_rows_per_cycle,0.9991
doha_lkp,bench_merge_level_disjoint_sustained_values_per_cycle,4.0006
doha_lkp,bench_merge_level_disjoint_values_per_cycle,3.9704
doha_lkp,bench_merge_level_sustained_values_per_cycle,4.0006
doha_lkp,bench_merge_level_values_per_cycle,3.9956
doha_lkp,bench_merge_values_per_cycle,3.9941
doha_lkp,bench_sort_values_per_cycle,8
doha_lkp,bench_tile_sort_cycles,2385
doha_lkp,cell_area_um2,10704.6
doha_lkp,core_area_um2,46096
doha_lkp,die_area_um2,47047.7
doha_lkp,excepted_endpoints,2032
doha_lkp,exceptions,12
doha_lkp,hold_slack_ns,0.006862
doha_lkp,max_delays_ns,0.909
doha_lkp,period_ns,0.909
doha_lkp,power_mw,60.4741
doha_lkp,setup_slack_ns,0.03582
doha_lkp,synth_cells,57529
doha_lkp,timed_endpoints,56965
doha_lkp,wire_length_um,670389
