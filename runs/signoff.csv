name,figure,value
doha_lkp,bench_build_rows_per_cycle,0.995
doha_lkp,bench_fill_rows_per_cycle,0.9991
doha_lkp,bench_merge_level_disjoint_sustained_values_per_cycle,4.0006
doha_lkp,bench_merge_level_disjoint_values_per_cycle,3.9704
doha_lkp,bench_merge_level_sustained_values_per_cycle,4.0006
doha_lkp,bench_merge_level_values_per_cycle,3.9956
doha_lkp,bench_merge_values_per_cycle,3.9941
doha_lkp,bench_sort_values_per_cycle,8
doha_lkp,bench_tile_sort_cycles,2385
doha_lkp,cell_area_um2,10805.2
doha_lkp,core_area_um2,46096
doha_lkp,die_area_um2,47047.7
doha_lkp,excepted_endpoints,2031
doha_lkp,exceptions,12
doha_lkp,hold_slack_ns,0.008049
doha_lkp,max_delays_ns,0.909
doha_lkp,period_ns,0.909
doha_lkp,power_mw,60.1366
doha_lkp,setup_slack_ns,0.033945
doha_lkp,synth_cells,56612
doha_lkp,timed_endpoints,56966
doha_lkp,wire_length_um,665456
