name,figure,value
tru,bench_lanes,4
tru,bench_latency_cycles,15
tru,bench_tile_cycles,128
tru,cell_area_um2,21686.1
tru,core_area_um2,74606.9
tru,die_area_um2,75815.9
tru,die_aspect,1.4952
tru,excepted_endpoints,871
tru,exceptions,18
tru,hold_slack_ns,0.006835
tru,max_delays_ns,27.7028
tru,period_ns,0.7407
tru,power_mw,129.423
tru,setup_slack_ns,0.007238
tru,synth_cells,84277
tru,tile_throughput,512
tru,timed_endpoints,124521
tru,wire_length_um,1.45034e+06
tru_eco,bench_lanes,4
tru_eco,bench_latency_cycles,15
tru_eco,bench_tile_cycles,128
tru_eco,cell_area_um2,21686.1
tru_eco,core_area_um2,74606.9
tru_eco,die_area_um2,75815.9
tru_eco,die_aspect,1.4952
tru_eco,excepted_endpoints,875
tru_eco,exceptions,18
tru_eco,hold_slack_ns,0.006835
tru_eco,max_delays_ns,27.7028
tru_eco,period_ns,0.7407
tru_eco,power_mw,129.431
tru_eco,setup_slack_ns,0.008693
tru_eco,synth_cells,83553
tru_eco,tile_throughput,512
tru_eco,timed_endpoints,124531
tru_eco,wire_length_um,1.45179e+06
