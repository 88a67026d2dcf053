name,figure,value
tkl_tile,cell_area_um2,484811
tkl_tile,core_area_um2,760451
tkl_tile,die_area_um2,775808
tkl_tile,excepted_endpoints,0
tkl_tile,exceptions,2
tkl_tile,hold_slack_ns,-0.005097
tkl_tile,period_ns,7.5
tkl_tile,power_mw,4.47011
tkl_tile,setup_slack_ns,0.100187
tkl_tile,synth_cells,37476
tkl_tile,timed_endpoints,16908
tkl_tile,wire_length_um,1.34926e+06
tkl_top,bench_latency_cycles,36
tkl_top,bench_latency_spread_cycles,0
tkl_top,bench_sample_interval_cycles,13
tkl_top,cell_area_um2,399115
tkl_top,core_area_um2,4.17014e+06
tkl_top,die_area_um2,4.26391e+06
tkl_top,excepted_endpoints,6672
tkl_top,exceptions,14
tkl_top,hold_slack_ns,0.011099
tkl_top,max_delays_ns,7.5
tkl_top,period_ns,7.5
tkl_top,power_mw,31.9543
tkl_top,setup_slack_ns,0.062317
tkl_top,synth_cells,12235
tkl_top,timed_endpoints,21776
tkl_top,wire_length_um,2.60787e+06
