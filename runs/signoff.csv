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
