name,figure,value
dorado,bench_cycles_per_vector,16
dorado,bench_latency_cycles,26
dorado,bench_steady_end_ns,12661
dorado,bench_steady_start_ns,2949
dorado,cell_area_um2,5566.32
dorado,core_area_um2,15671.2
dorado,die_area_um2,16227.7
dorado,excepted_endpoints,0
dorado,exceptions,1
dorado,hold_slack_ns,0.007604
dorado,period_ns,1
dorado,power_mw,37.4711
dorado,setup_slack_ns,0.123134
dorado,synth_cells,28643
dorado,timed_endpoints,36328
dorado,wire_length_um,286487
dorado_1100,bench_cycles_per_vector,16
dorado_1100,bench_latency_cycles,26
dorado_1100,bench_steady_end_ns,12661
dorado_1100,bench_steady_start_ns,2949
dorado_1100,cell_area_um2,5566.32
dorado_1100,core_area_um2,15671.2
dorado_1100,die_area_um2,16227.7
dorado_1100,excepted_endpoints,0
dorado_1100,exceptions,1
dorado_1100,hold_slack_ns,0.007604
dorado_1100,period_ns,0.909
dorado_1100,power_mw,39.579
dorado_1100,setup_slack_ns,0.032134
dorado_1100,synth_cells,28643
dorado_1100,timed_endpoints,36328
dorado_1100,wire_length_um,286487
dorado_paired,bench_cycles_per_vector,16
dorado_paired,bench_latency_cycles,26
dorado_paired,bench_steady_end_ns,12661
dorado_paired,bench_steady_start_ns,2949
dorado_paired,cell_area_um2,5582.89
dorado_paired,core_area_um2,15665.7
dorado_paired,die_area_um2,16222.1
dorado_paired,excepted_endpoints,0
dorado_paired,exceptions,1
dorado_paired,hold_slack_ns,0.011
dorado_paired,period_ns,1
dorado_paired,power_mw,34.465
dorado_paired,setup_slack_ns,0.137422
dorado_paired,synth_cells,27679
dorado_paired,timed_endpoints,36202
dorado_paired,wire_length_um,220866
dorado_tall,bench_cycles_per_vector,16
dorado_tall,bench_latency_cycles,26
dorado_tall,bench_steady_end_ns,12661
dorado_tall,bench_steady_start_ns,2949
dorado_tall,cell_area_um2,5548.39
dorado_tall,core_area_um2,15665.7
dorado_tall,die_area_um2,16222.1
dorado_tall,excepted_endpoints,0
dorado_tall,exceptions,1
dorado_tall,hold_slack_ns,0.009125
dorado_tall,period_ns,1
dorado_tall,power_mw,37.2896
dorado_tall,setup_slack_ns,0.120941
dorado_tall,synth_cells,28643
dorado_tall,timed_endpoints,36328
dorado_tall,wire_length_um,242592
