name,figure,value
commutation_engine,bench_lanes,8
commutation_engine,bench_latency_cycles,670
commutation_engine,bench_slots_per_cycle,1
commutation_engine,cell_area_um2,1.99288e+06
commutation_engine,core_area_um2,8.87341e+06
commutation_engine,die_area_um2,9.0068e+06
commutation_engine,excepted_endpoints,2028
commutation_engine,exceptions,16
commutation_engine,hold_slack_ns,0.071985
commutation_engine,latency_at_16_lanes_cycles,498.5
commutation_engine,max_delays_ns,98
commutation_engine,period_ns,8
commutation_engine,power_mw,139.888
commutation_engine,setup_slack_ns,0.740314
commutation_engine,synth_cells,91250
commutation_engine,timed_endpoints,59457
commutation_engine,wire_length_um,9.56303e+06
commutation_engine_extended,bench_lanes,8
commutation_engine_extended,bench_latency_cycles,670
commutation_engine_extended,bench_slots_per_cycle,1
commutation_engine_extended,cell_area_um2,1.99566e+06
commutation_engine_extended,core_area_um2,8.87341e+06
commutation_engine_extended,die_area_um2,9.0068e+06
commutation_engine_extended,excepted_endpoints,2028
commutation_engine_extended,exceptions,16
commutation_engine_extended,hold_slack_ns,0.053748
commutation_engine_extended,latency_at_16_lanes_cycles,498.5
commutation_engine_extended,max_delays_ns,98
commutation_engine_extended,period_ns,8
commutation_engine_extended,power_mw,140.142
commutation_engine_extended,setup_slack_ns,0.740836
commutation_engine_extended,synth_cells,91250
commutation_engine_extended,timed_endpoints,59457
commutation_engine_extended,wire_length_um,9.5596e+06
commutation_engine_extended_metal_fix,bench_lanes,8
commutation_engine_extended_metal_fix,bench_latency_cycles,670
commutation_engine_extended_metal_fix,bench_slots_per_cycle,1
commutation_engine_extended_metal_fix,cell_area_um2,1.99566e+06
commutation_engine_extended_metal_fix,core_area_um2,8.87341e+06
commutation_engine_extended_metal_fix,die_area_um2,9.0068e+06
commutation_engine_extended_metal_fix,excepted_endpoints,2028
commutation_engine_extended_metal_fix,exceptions,16
commutation_engine_extended_metal_fix,hold_slack_ns,0.052995
commutation_engine_extended_metal_fix,latency_at_16_lanes_cycles,498.5
commutation_engine_extended_metal_fix,max_delays_ns,98
commutation_engine_extended_metal_fix,period_ns,8
commutation_engine_extended_metal_fix,power_mw,140.143
commutation_engine_extended_metal_fix,setup_slack_ns,0.740836
commutation_engine_extended_metal_fix,synth_cells,91208
commutation_engine_extended_metal_fix,timed_endpoints,59457
commutation_engine_extended_metal_fix,wire_length_um,9.56171e+06
commutation_engine_metal_fix,bench_lanes,8
commutation_engine_metal_fix,bench_latency_cycles,670
commutation_engine_metal_fix,bench_slots_per_cycle,1
commutation_engine_metal_fix,cell_area_um2,1.99288e+06
commutation_engine_metal_fix,core_area_um2,8.87341e+06
commutation_engine_metal_fix,die_area_um2,9.0068e+06
commutation_engine_metal_fix,excepted_endpoints,2028
commutation_engine_metal_fix,exceptions,16
commutation_engine_metal_fix,hold_slack_ns,0.071139
commutation_engine_metal_fix,latency_at_16_lanes_cycles,498.5
commutation_engine_metal_fix,max_delays_ns,98
commutation_engine_metal_fix,period_ns,8
commutation_engine_metal_fix,power_mw,139.889
commutation_engine_metal_fix,setup_slack_ns,0.740314
commutation_engine_metal_fix,synth_cells,91208
commutation_engine_metal_fix,timed_endpoints,59457
commutation_engine_metal_fix,wire_length_um,9.56526e+06
