name,figure,value
qrd_engine,bench_lanes,4
qrd_engine,bench_problem_cycles,21159
qrd_engine,cell_area_um2,12891.2
qrd_engine,core_area_um2,35948.7
qrd_engine,die_area_um2,37001.1
qrd_engine,excepted_endpoints,2
qrd_engine,exceptions,5
qrd_engine,hold_slack_ns,0.010911
qrd_engine,max_delays_ns,0.4545
qrd_engine,period_ns,0.909
qrd_engine,power_mw,145.403
qrd_engine,problem_cycles_over_target,-841
qrd_engine,setup_slack_ns,0.020982
qrd_engine,synth_cells,67204
qrd_engine,timed_endpoints,73357
qrd_engine,wire_length_um,611763
