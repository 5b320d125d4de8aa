name,figure,value
vsb_tile,bench_bin_tests_per_kcycle,1000
vsb_tile,bench_cycles,5546
vsb_tile,bench_prims_per_kcycle,1000
vsb_tile,bench_steady_end_ns,3740
vsb_tile,bench_steady_start_ns,328
vsb_tile,cell_area_um2,2851.98
vsb_tile,core_area_um2,4490.87
vsb_tile,die_area_um2,4789.74
vsb_tile,excepted_endpoints,0
vsb_tile,exceptions,4
vsb_tile,hold_slack_ns,0.008599
vsb_tile,period_ns,0.952
vsb_tile,power_mw,3.25792
vsb_tile,setup_slack_ns,0.03234
vsb_tile,synth_cells,14699
vsb_tile,timed_endpoints,16400
vsb_tile,wire_length_um,74375.7
vsb_tile_1150,bench_bin_tests_per_kcycle,1000
vsb_tile_1150,bench_cycles,5547
vsb_tile_1150,bench_prims_per_kcycle,1000
vsb_tile_1150,bench_prims_per_kcycle_response44,978
vsb_tile_1150,bench_prims_per_kcycle_response50,983
vsb_tile_1150,bench_steady_end_ns,3415
vsb_tile_1150,bench_steady_start_ns,301
vsb_tile_1150,cell_area_um2,2892.56
vsb_tile_1150,core_area_um2,4490.87
vsb_tile_1150,die_area_um2,4789.74
vsb_tile_1150,excepted_endpoints,0
vsb_tile_1150,exceptions,4
vsb_tile_1150,hold_slack_ns,0.006541
vsb_tile_1150,period_ns,0.869
vsb_tile_1150,power_mw,4.01759
vsb_tile_1150,setup_slack_ns,0.018495
vsb_tile_1150,synth_cells,14682
vsb_tile_1150,timed_endpoints,16432
vsb_tile_1150,wire_length_um,76722.8
vsb_tile_1150-power,bench_bin_tests_per_kcycle,1000
vsb_tile_1150-power,bench_cycles,5547
vsb_tile_1150-power,bench_prims_per_kcycle,1000
vsb_tile_1150-power,bench_prims_per_kcycle_response44,978
vsb_tile_1150-power,bench_prims_per_kcycle_response50,983
vsb_tile_1150-power,bench_steady_end_ns,3415
vsb_tile_1150-power,bench_steady_start_ns,301
vsb_tile_1150-power,cell_area_um2,2826.44
vsb_tile_1150-power,core_area_um2,4490.87
vsb_tile_1150-power,die_area_um2,4789.74
vsb_tile_1150-power,excepted_endpoints,0
vsb_tile_1150-power,exceptions,4
vsb_tile_1150-power,hold_slack_ns,0.005628
vsb_tile_1150-power,period_ns,0.869
vsb_tile_1150-power,power_mw,3.55536
vsb_tile_1150-power,setup_slack_ns,0.014849
vsb_tile_1150-power,synth_cells,14682
vsb_tile_1150-power,timed_endpoints,16432
vsb_tile_1150-power,wire_length_um,75980.4
vsb_top,bench_bin_tests_per_kcycle,1000
vsb_top,bench_cycles,5514
vsb_top,bench_prims_per_kcycle,1000
vsb_top,bench_prims_per_kcycle_response50,1000
vsb_top,bench_steady_end_ns,3740
vsb_top,bench_steady_start_ns,328
vsb_top,cell_area_um2,5525.94
vsb_top,core_area_um2,76338.5
vsb_top,die_area_um2,76905.9
vsb_top,excepted_endpoints,2130
vsb_top,exceptions,30
vsb_top,hold_slack_ns,0.005277
vsb_top,max_delays_ns,0.952
vsb_top,period_ns,0.952
vsb_top,power_mw,121.638
vsb_top,setup_slack_ns,0.030322
vsb_top,synth_cells,23705
vsb_top,timed_endpoints,60865
vsb_top,wire_length_um,592545
vsb_top-eco,bench_bin_tests_per_kcycle,1000
vsb_top-eco,bench_cycles,5514
vsb_top-eco,bench_prims_per_kcycle,1000
vsb_top-eco,bench_prims_per_kcycle_response50,1000
vsb_top-eco,bench_steady_end_ns,3740
vsb_top-eco,bench_steady_start_ns,328
vsb_top-eco,cell_area_um2,5523.04
vsb_top-eco,core_area_um2,76338.5
vsb_top-eco,die_area_um2,76905.9
vsb_top-eco,excepted_endpoints,1934
vsb_top-eco,exceptions,30
vsb_top-eco,hold_slack_ns,0.001801
vsb_top-eco,max_delays_ns,0.952
vsb_top-eco,period_ns,0.952
vsb_top-eco,power_mw,121.603
vsb_top-eco,setup_slack_ns,0.057776
vsb_top-eco,synth_cells,23700
vsb_top-eco,timed_endpoints,60804
vsb_top-eco,wire_length_um,604814
vsb_top_1150,bench_bin_tests_per_kcycle,1000
vsb_top_1150,bench_cycles,5547
vsb_top_1150,bench_prims_per_kcycle,1000
vsb_top_1150,bench_prims_per_kcycle_response44,1000
vsb_top_1150,bench_prims_per_kcycle_response50,1000
vsb_top_1150,bench_prims_per_kcycle_response90,1000
vsb_top_1150,bench_steady_end_ns,3415
vsb_top_1150,bench_steady_start_ns,301
vsb_top_1150,cell_area_um2,5526.84
vsb_top_1150,core_area_um2,76338.5
vsb_top_1150,die_area_um2,76905.9
vsb_top_1150,excepted_endpoints,2130
vsb_top_1150,exceptions,30
vsb_top_1150,hold_slack_ns,0.005441
vsb_top_1150,max_delays_ns,0.869
vsb_top_1150,period_ns,0.869
vsb_top_1150,power_mw,132.814
vsb_top_1150,setup_slack_ns,0.023362
vsb_top_1150,synth_cells,23777
vsb_top_1150,timed_endpoints,60967
vsb_top_1150,wire_length_um,590378
vsb_top_1150-eco,bench_bin_tests_per_kcycle,1000
vsb_top_1150-eco,bench_cycles,5547
vsb_top_1150-eco,bench_prims_per_kcycle,1000
vsb_top_1150-eco,bench_prims_per_kcycle_response44,1000
vsb_top_1150-eco,bench_prims_per_kcycle_response50,1000
vsb_top_1150-eco,bench_prims_per_kcycle_response90,1000
vsb_top_1150-eco,bench_steady_end_ns,3415
vsb_top_1150-eco,bench_steady_start_ns,301
vsb_top_1150-eco,cell_area_um2,5453.74
vsb_top_1150-eco,core_area_um2,76338.5
vsb_top_1150-eco,die_area_um2,76905.9
vsb_top_1150-eco,excepted_endpoints,1934
vsb_top_1150-eco,exceptions,30
vsb_top_1150-eco,hold_slack_ns,0.006264
vsb_top_1150-eco,max_delays_ns,0.869
vsb_top_1150-eco,period_ns,0.869
vsb_top_1150-eco,power_mw,136.51
vsb_top_1150-eco,setup_slack_ns,0.022272
vsb_top_1150-eco,synth_cells,23721
vsb_top_1150-eco,timed_endpoints,60903
vsb_top_1150-eco,wire_length_um,592063
vsb_top_1150-power,bench_bin_tests_per_kcycle,1000
vsb_top_1150-power,bench_cycles,5547
vsb_top_1150-power,bench_prims_per_kcycle,1000
vsb_top_1150-power,bench_prims_per_kcycle_response44,1000
vsb_top_1150-power,bench_prims_per_kcycle_response50,1000
vsb_top_1150-power,bench_prims_per_kcycle_response90,1000
vsb_top_1150-power,bench_steady_end_ns,3415
vsb_top_1150-power,bench_steady_start_ns,301
vsb_top_1150-power,cell_area_um2,5453.74
vsb_top_1150-power,core_area_um2,76338.5
vsb_top_1150-power,die_area_um2,76905.9
vsb_top_1150-power,excepted_endpoints,1934
vsb_top_1150-power,exceptions,30
vsb_top_1150-power,hold_slack_ns,0.006264
vsb_top_1150-power,max_delays_ns,0.869
vsb_top_1150-power,period_ns,0.869
vsb_top_1150-power,power_mw,132.811
vsb_top_1150-power,setup_slack_ns,0.019085
vsb_top_1150-power,synth_cells,23721
vsb_top_1150-power,timed_endpoints,60903
vsb_top_1150-power,wire_length_um,592063
