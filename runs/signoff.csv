name,figure,value
tru,bench_lanes,4
tru,bench_latency_cycles,15
tru,bench_tile_cycles,128
tru,cell_area_um2,21072.9
tru,core_area_um2,74606.9
tru,die_area_um2,75815.9
tru,die_aspect,1.4952
tru,excepted_endpoints,871
tru,exceptions,18
tru,hold_slack_ns,0.00714
tru,max_delays_ns,27.7028
tru,period_ns,0.7407
tru,power_mw,128.528
tru,setup_slack_ns,0.001974
tru,synth_cells,84277
tru,tile_throughput,512
tru,timed_endpoints,124159
tru,wire_length_um,1.46605e+06
