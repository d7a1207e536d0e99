name,figure,value
qrd_engine,bench_lanes,4
qrd_engine,bench_problem_cycles,21159
qrd_engine,cell_area_um2,13007.1
qrd_engine,core_area_um2,35948.7
qrd_engine,die_area_um2,37001.1
qrd_engine,excepted_endpoints,2
qrd_engine,exceptions,5
qrd_engine,hold_slack_ns,0.01073
qrd_engine,max_delays_ns,0.4545
qrd_engine,period_ns,0.909
qrd_engine,power_mw,145.265
qrd_engine,problem_cycles_over_target,-841
qrd_engine,setup_slack_ns,0.025903
qrd_engine,synth_cells,67690
qrd_engine,timed_endpoints,73359
qrd_engine,wire_length_um,599140
qrd_engine_eco,bench_lanes,4
qrd_engine_eco,bench_problem_cycles,21159
qrd_engine_eco,cell_area_um2,13007.1
qrd_engine_eco,core_area_um2,35948.7
qrd_engine_eco,die_area_um2,37001.1
qrd_engine_eco,excepted_endpoints,2
qrd_engine_eco,exceptions,5
qrd_engine_eco,hold_slack_ns,0.01073
qrd_engine_eco,max_delays_ns,0.4545
qrd_engine_eco,period_ns,0.909
qrd_engine_eco,power_mw,145.266
qrd_engine_eco,problem_cycles_over_target,-841
qrd_engine_eco,setup_slack_ns,0.025903
qrd_engine_eco,synth_cells,68232
qrd_engine_eco,timed_endpoints,73363
qrd_engine_eco,wire_length_um,599345
