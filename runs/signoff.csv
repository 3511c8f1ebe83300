name,figure,value
commutation_engine,bench_lanes,8
commutation_engine,bench_latency_cycles,670
commutation_engine,bench_slots_per_cycle,1
commutation_engine,cell_area_um2,1.97114e+06
commutation_engine,core_area_um2,8.87341e+06
commutation_engine,die_area_um2,9.0068e+06
commutation_engine,excepted_endpoints,2028
commutation_engine,exceptions,16
commutation_engine,hold_slack_ns,0.059675
commutation_engine,latency_at_16_lanes_cycles,498.5
commutation_engine,max_delays_ns,98
commutation_engine,period_ns,8
commutation_engine,power_mw,138.598
commutation_engine,setup_slack_ns,0.760028
commutation_engine,synth_cells,91250
commutation_engine,timed_endpoints,59095
commutation_engine,wire_length_um,9.34022e+06
commutation_engine_extended,bench_lanes,8
commutation_engine_extended,bench_latency_cycles,670
commutation_engine_extended,bench_slots_per_cycle,1
commutation_engine_extended,cell_area_um2,1.97485e+06
commutation_engine_extended,core_area_um2,8.87341e+06
commutation_engine_extended,die_area_um2,9.0068e+06
commutation_engine_extended,excepted_endpoints,2028
commutation_engine_extended,exceptions,16
commutation_engine_extended,hold_slack_ns,0.033236
commutation_engine_extended,latency_at_16_lanes_cycles,498.5
commutation_engine_extended,max_delays_ns,98
commutation_engine_extended,period_ns,8
commutation_engine_extended,power_mw,138.799
commutation_engine_extended,setup_slack_ns,0.76435
commutation_engine_extended,synth_cells,91250
commutation_engine_extended,timed_endpoints,59095
commutation_engine_extended,wire_length_um,9.34184e+06
