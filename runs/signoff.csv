name,figure,value
tru,bench_fill_rate_column_start_tile_cycles,128
tru,bench_fill_rate_exception_column_boundary_tile_cycles,187.81
tru,bench_fill_rate_exception_fixed_row_tile_cycles,150.12
tru,bench_fill_rate_exception_one_tile_columns_tile_cycles,176
tru,bench_fill_rate_exception_strip_turn_tile_cycles,157.12
tru,bench_fill_rate_far_pan_tile_cycles,128
tru,bench_fill_rate_one_strip_tile_cycles,128
tru,bench_fill_rate_pan_tile_cycles,128
tru,bench_fill_rate_pans_tile_cycles,128
tru,bench_fill_rate_strip_edge_tile_cycles,128
tru,bench_fill_rate_strip_turn_tile_cycles,187.81
tru,bench_fill_rate_zoom_tile_cycles,128
tru,bench_lanes,4
tru,bench_latency_cycles,15
tru,bench_tile_cycles,128
tru,cell_area_um2,21474.1
tru,core_area_um2,74606.9
tru,die_area_um2,75815.9
tru,die_aspect,1.4952
tru,excepted_endpoints,875
tru,exceptions,18
tru,hold_slack_ns,0.006747
tru,max_delays_ns,27.7028
tru,period_ns,0.7407
tru,power_mw,128.718
tru,setup_slack_ns,0.00426
tru,synth_cells,85105
tru,tile_throughput,512
tru,timed_endpoints,124917
tru,wire_length_um,1.48851e+06
