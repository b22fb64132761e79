name,figure,value
l1d,bench_cycles,4506
l1d,bench_drain_beats_per_kcycle,1000
l1d,bench_full_stores_per_kcycle,1000
l1d,bench_load_hit_latency_cycles,5
l1d,bench_load_hits_per_kcycle,1000
l1d,bench_partial_stores_per_kcycle,500
l1d,cell_area_um2,12070.9
l1d,core_area_um2,40635.5
l1d,die_area_um2,41529.4
l1d,excepted_endpoints,259
l1d,exceptions,16
l1d,hold_slack_ns,0.008033
l1d,max_delays_ns,1.176
l1d,period_ns,1.176
l1d,power_mw,127.111
l1d,setup_slack_ns,0.016733
l1d,synth_cells,52387
l1d,timed_endpoints,47921
l1d,wire_length_um,1.04597e+06
