name,figure,value
dorado,bench_cycles_per_vector,16
dorado,bench_latency_cycles,26
dorado,bench_steady_end_ns,12661
dorado,bench_steady_start_ns,2949
dorado,cell_area_um2,5611.99
dorado,core_area_um2,15671.2
dorado,die_area_um2,16227.7
dorado,excepted_endpoints,0
dorado,exceptions,1
dorado,hold_slack_ns,0.005799
dorado,period_ns,1
dorado,power_mw,37.1191
dorado,setup_slack_ns,0.067062
dorado,synth_cells,30157
dorado,timed_endpoints,36319
dorado,wire_length_um,281197
