name,figure,value
vdiv_tile,bench_engines_per_tile,3
vdiv_tile,bench_int64_cycles_per_beat,12
vdiv_tile,bench_int64_latency_cycles,46
vdiv_tile,bench_int8_latency_cycles,18
vdiv_tile,cell_area_um2,3132.99
vdiv_tile,core_area_um2,4648.12
vdiv_tile,die_area_um2,5071.25
vdiv_tile,excepted_endpoints,0
vdiv_tile,exceptions,1
vdiv_tile,hold_slack_ns,0.009617
vdiv_tile,period_ns,1.111
vdiv_tile,power_mw,3.7208
vdiv_tile,setup_slack_ns,0.055967
vdiv_tile,synth_cells,21128
vdiv_tile,timed_endpoints,13071
vdiv_tile,wire_length_um,188698
