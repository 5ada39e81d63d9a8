name,figure,value
dmap,bench_cycles_per_symbol,2
dmap,bench_latency_cycles,17
dmap,cell_area_um2,568192
dmap,core_area_um2,2.81413e+06
dmap,die_area_um2,2.84282e+06
dmap,excepted_endpoints,2161
dmap,exceptions,14
dmap,hold_slack_ns,0.061676
dmap,max_delays_ns,74.704
dmap,period_ns,7.352
dmap,power_mw,58.9804
dmap,setup_slack_ns,0.227932
dmap,synth_cells,42049
dmap,timed_endpoints,24539
dmap,wire_length_um,2.15221e+06
dmap_b0,bench_cycles_per_symbol,2
dmap_b0,bench_latency_cycles,17
dmap_b0,cell_area_um2,555304
dmap_b0,core_area_um2,2.81413e+06
dmap_b0,die_area_um2,2.84282e+06
dmap_b0,excepted_endpoints,2157
dmap_b0,exceptions,14
dmap_b0,hold_slack_ns,0.04339
dmap_b0,max_delays_ns,74.704
dmap_b0,period_ns,7.352
dmap_b0,power_mw,48.794
dmap_b0,setup_slack_ns,0.153745
dmap_b0,synth_cells,40875
dmap_b0,timed_endpoints,24518
dmap_b0,wire_length_um,2.14341e+06
dmap_eco1,bench_cycles_per_symbol,2
dmap_eco1,bench_latency_cycles,17
dmap_eco1,cell_area_um2,568192
dmap_eco1,core_area_um2,2.81413e+06
dmap_eco1,die_area_um2,2.84282e+06
dmap_eco1,excepted_endpoints,2161
dmap_eco1,exceptions,14
dmap_eco1,hold_slack_ns,0.061676
dmap_eco1,max_delays_ns,74.704
dmap_eco1,period_ns,7.352
dmap_eco1,power_mw,58.9879
dmap_eco1,setup_slack_ns,0.227932
dmap_eco1,synth_cells,42110
dmap_eco1,timed_endpoints,24539
dmap_eco1,wire_length_um,2.15522e+06
