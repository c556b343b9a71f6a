name,figure,value
vdiv_tile,bench_engines_per_tile,3
vdiv_tile,bench_int64_cycles_per_beat,12
vdiv_tile,bench_int64_latency_cycles,46
vdiv_tile,bench_int8_latency_cycles,18
vdiv_tile,cell_area_um2,3120.97
vdiv_tile,core_area_um2,4648.12
vdiv_tile,die_area_um2,5071.25
vdiv_tile,excepted_endpoints,0
vdiv_tile,exceptions,1
vdiv_tile,hold_slack_ns,0.011475
vdiv_tile,period_ns,1.111
vdiv_tile,power_mw,3.50039
vdiv_tile,setup_slack_ns,0.053588
vdiv_tile,synth_cells,21128
vdiv_tile,timed_endpoints,13071
vdiv_tile,wire_length_um,173679
vdiv_tile_1ghz,bench_engines_per_tile,3
vdiv_tile_1ghz,bench_int64_cycles_per_beat,12
vdiv_tile_1ghz,bench_int64_latency_cycles,46
vdiv_tile_1ghz,bench_int8_latency_cycles,18
vdiv_tile_1ghz,cell_area_um2,3192.01
vdiv_tile_1ghz,core_area_um2,4648.12
vdiv_tile_1ghz,die_area_um2,5071.25
vdiv_tile_1ghz,excepted_endpoints,0
vdiv_tile_1ghz,exceptions,1
vdiv_tile_1ghz,hold_slack_ns,0.009278
vdiv_tile_1ghz,period_ns,1
vdiv_tile_1ghz,power_mw,4.01871
vdiv_tile_1ghz,setup_slack_ns,0.056813
vdiv_tile_1ghz,synth_cells,21128
vdiv_tile_1ghz,timed_endpoints,13071
vdiv_tile_1ghz,wire_length_um,186051
vdiv_top,bench_engines_per_tile,3
vdiv_top,bench_int64_cycles_per_beat,12
vdiv_top,bench_int64_latency_cycles,46
vdiv_top,bench_int8_latency_cycles,18
vdiv_top,cell_area_um2,7410.72
vdiv_top,core_area_um2,71966.9
vdiv_top,die_area_um2,73264.5
vdiv_top,excepted_endpoints,332
vdiv_top,exceptions,10
vdiv_top,hold_slack_ns,0.002353
vdiv_top,int64_rate_engine_cycles,36
vdiv_top,max_delays_ns,11.111
vdiv_top,period_ns,1.111
vdiv_top,power_mw,51.5039
vdiv_top,setup_slack_ns,0.100031
vdiv_top,synth_cells,32300
vdiv_top,timed_endpoints,61166
vdiv_top,wire_length_um,494742
vdiv_top_1ghz,bench_engines_per_tile,3
vdiv_top_1ghz,bench_int64_cycles_per_beat,12
vdiv_top_1ghz,bench_int64_latency_cycles,46
vdiv_top_1ghz,bench_int8_latency_cycles,18
vdiv_top_1ghz,cell_area_um2,7404.8
vdiv_top_1ghz,core_area_um2,71966.9
vdiv_top_1ghz,die_area_um2,73264.5
vdiv_top_1ghz,excepted_endpoints,332
vdiv_top_1ghz,exceptions,10
vdiv_top_1ghz,hold_slack_ns,0.00224
vdiv_top_1ghz,int64_rate_engine_cycles,36
vdiv_top_1ghz,max_delays_ns,11
vdiv_top_1ghz,period_ns,1
vdiv_top_1ghz,power_mw,56.9202
vdiv_top_1ghz,setup_slack_ns,0.064034
vdiv_top_1ghz,synth_cells,32143
vdiv_top_1ghz,timed_endpoints,61166
vdiv_top_1ghz,wire_length_um,498535
vdiv_top_eco,bench_engines_per_tile,3
vdiv_top_eco,bench_int64_cycles_per_beat,12
vdiv_top_eco,bench_int64_latency_cycles,46
vdiv_top_eco,bench_int8_latency_cycles,18
vdiv_top_eco,cell_area_um2,6680.05
vdiv_top_eco,core_area_um2,71966.9
vdiv_top_eco,die_area_um2,73264.5
vdiv_top_eco,excepted_endpoints,332
vdiv_top_eco,exceptions,10
vdiv_top_eco,hold_slack_ns,0.001635
vdiv_top_eco,int64_rate_engine_cycles,36
vdiv_top_eco,max_delays_ns,11.111
vdiv_top_eco,period_ns,1.111
vdiv_top_eco,power_mw,51.084
vdiv_top_eco,setup_slack_ns,0.157443
vdiv_top_eco,synth_cells,28991
vdiv_top_eco,timed_endpoints,57070
vdiv_top_eco,wire_length_um,448341
vdiv_top_eco_1ghz,bench_engines_per_tile,3
vdiv_top_eco_1ghz,bench_int64_cycles_per_beat,12
vdiv_top_eco_1ghz,bench_int64_latency_cycles,46
vdiv_top_eco_1ghz,bench_int8_latency_cycles,18
vdiv_top_eco_1ghz,cell_area_um2,6710.63
vdiv_top_eco_1ghz,core_area_um2,71966.9
vdiv_top_eco_1ghz,die_area_um2,73264.5
vdiv_top_eco_1ghz,excepted_endpoints,332
vdiv_top_eco_1ghz,exceptions,10
vdiv_top_eco_1ghz,hold_slack_ns,0.002187
vdiv_top_eco_1ghz,int64_rate_engine_cycles,36
vdiv_top_eco_1ghz,max_delays_ns,11
vdiv_top_eco_1ghz,period_ns,1
vdiv_top_eco_1ghz,power_mw,56.3655
vdiv_top_eco_1ghz,setup_slack_ns,0.063797
vdiv_top_eco_1ghz,synth_cells,28994
vdiv_top_eco_1ghz,timed_endpoints,57070
vdiv_top_eco_1ghz,wire_length_um,452526
