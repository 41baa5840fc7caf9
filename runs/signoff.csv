name,figure,value
tru,bench_fill_buffer_full_cycles,267
tru,bench_fill_rate_case_a_tile_cycles,128
tru,bench_fill_rate_case_b_tile_cycles,128
tru,bench_fill_rate_case_c_tile_cycles,128
tru,bench_fill_rate_case_d_tile_cycles,128
tru,bench_fill_rate_case_e_column_wait,80
tru,bench_fill_rate_case_e_tile_cycles,128
tru,bench_fill_rate_column_start_tile_cycles,128
tru,bench_fill_rate_far_pan_tile_cycles,128
tru,bench_fill_rate_one_strip_tile_cycles,128
tru,bench_fill_rate_pan_tile_cycles,128
tru,bench_fill_rate_pans_tile_cycles,128
tru,bench_fill_rate_strip_edge_tile_cycles,128
tru,bench_fill_rate_zoom_tile_cycles,128
tru,bench_lanes,4
tru,bench_latency_cycles,15
tru,bench_tile_cycles,128
tru,cell_area_um2,21589.9
tru,core_area_um2,74606.9
tru,die_area_um2,75815.9
tru,die_aspect,1.4952
tru,excepted_endpoints,875
tru,exceptions,18
tru,hold_slack_ns,0.00597
tru,max_delays_ns,27.7028
tru,period_ns,0.7407
tru,power_mw,130.604
tru,setup_slack_ns,0.00331
tru,synth_cells,84596
tru,tile_throughput,512
tru,timed_endpoints,124803
tru,wire_length_um,1.50593e+06
