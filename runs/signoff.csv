name,figure,value
tkl_tile,bench_latency_cycles,36
tkl_tile,bench_latency_spread_cycles,0
tkl_tile,bench_sample_interval_cycles,13
tkl_tile,cell_area_um2,497253
tkl_tile,core_area_um2,760451
tkl_tile,die_area_um2,775808
tkl_tile,excepted_endpoints,0
tkl_tile,exceptions,2
tkl_tile,hold_slack_ns,0.030659
tkl_tile,period_ns,7.5
tkl_tile,power_mw,8.90775
tkl_tile,setup_slack_ns,-4.14292
tkl_tile,synth_cells,36482
tkl_tile,timed_endpoints,16970
tkl_tile,wire_length_um,1.36373e+06
