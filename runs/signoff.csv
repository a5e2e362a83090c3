name,figure,value
doha_lkp,bench_build_rows_per_cycle,1.0007
doha_lkp,bench_build_tag0_bound_eight_unused,2068
doha_lkp,bench_build_tag0_bound_four_unused_first_row,2041
doha_lkp,bench_build_tag0_bound_nine_times_from_0,2069
doha_lkp,bench_build_tag0_bound_nine_times_from_1,2069
doha_lkp,bench_build_tag0_bound_nine_times_from_2,2069
doha_lkp,bench_build_tag0_bound_nine_times_from_3,2069
doha_lkp,bench_build_tag0_bound_one_unused,2041
doha_lkp,bench_build_tag0_bound_random_gaps_1,4089
doha_lkp,bench_build_tag0_bound_random_gaps_2,4089
doha_lkp,bench_build_tag0_bound_random_gaps_3,4089
doha_lkp,bench_build_tag0_bound_random_gaps_4,4089
doha_lkp,bench_build_tag0_bound_stretch_4_unused,2041
doha_lkp,bench_build_tag0_bound_stretch_5_unused,2041
doha_lkp,bench_build_tag0_bound_two_unused,2041
doha_lkp,bench_build_tag0_span_eight_unused,2184
doha_lkp,bench_build_tag0_span_four_unused_first_row,2082
doha_lkp,bench_build_tag0_span_nine_times_from_0,2069
doha_lkp,bench_build_tag0_span_nine_times_from_1,2069
doha_lkp,bench_build_tag0_span_nine_times_from_2,2069
doha_lkp,bench_build_tag0_span_nine_times_from_3,2069
doha_lkp,bench_build_tag0_span_one_unused,2041
doha_lkp,bench_build_tag0_span_random_gaps_1,4092
doha_lkp,bench_build_tag0_span_random_gaps_2,4089
doha_lkp,bench_build_tag0_span_random_gaps_3,4098
doha_lkp,bench_build_tag0_span_random_gaps_4,4089
doha_lkp,bench_build_tag0_span_stretch_4_unused,2041
doha_lkp,bench_build_tag0_span_stretch_5_unused,2041
doha_lkp,bench_build_tag0_span_two_unused,2041
doha_lkp,bench_fill_rows_per_cycle,0.9991
doha_lkp,bench_merge_level_disjoint_sustained_values_per_cycle,4.0006
doha_lkp,bench_merge_level_disjoint_values_per_cycle,3.9704
doha_lkp,bench_merge_level_sustained_values_per_cycle,4.0006
doha_lkp,bench_merge_level_values_per_cycle,3.9956
doha_lkp,bench_merge_values_per_cycle,3.9941
doha_lkp,bench_sort_values_per_cycle,8
doha_lkp,bench_tile_sort_cycles,2385
doha_lkp,cell_area_um2,10638.1
doha_lkp,core_area_um2,46096
doha_lkp,die_area_um2,47047.7
doha_lkp,excepted_endpoints,2028
doha_lkp,exceptions,12
doha_lkp,hold_slack_ns,0.007221
doha_lkp,max_delays_ns,0.909
doha_lkp,period_ns,0.909
doha_lkp,power_mw,60.1101
doha_lkp,setup_slack_ns,0.05793
doha_lkp,synth_cells,56761
doha_lkp,timed_endpoints,56956
doha_lkp,wire_length_um,650772
