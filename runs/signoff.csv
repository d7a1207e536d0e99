name,figure,value
qrd_engine,bench_lanes,8
qrd_engine,bench_problem_cycles,13807
qrd_engine,cell_area_um2,18127.5
qrd_engine,core_area_um2,42755.8
qrd_engine,die_area_um2,43902.9
qrd_engine,excepted_endpoints,2
qrd_engine,exceptions,5
qrd_engine,hold_slack_ns,0.009423
qrd_engine,max_delays_ns,0.4545
qrd_engine,period_ns,0.909
qrd_engine,power_mw,158.321
qrd_engine,problem_cycles_over_target,-1193
qrd_engine,setup_slack_ns,0.022754
qrd_engine,synth_cells,97317
qrd_engine,timed_endpoints,96477
qrd_engine,wire_length_um,914932
qrd_engine_1200mhz,bench_lanes,4
qrd_engine_1200mhz,bench_problem_cycles,21159
qrd_engine_1200mhz,cell_area_um2,12968
qrd_engine_1200mhz,core_area_um2,35948.7
qrd_engine_1200mhz,die_area_um2,37001.1
qrd_engine_1200mhz,excepted_endpoints,2
qrd_engine_1200mhz,exceptions,5
qrd_engine_1200mhz,hold_slack_ns,0.010724
qrd_engine_1200mhz,max_delays_ns,0.4165
qrd_engine_1200mhz,period_ns,0.833
qrd_engine_1200mhz,power_mw,159.053
qrd_engine_1200mhz,problem_cycles_over_target,-841
qrd_engine_1200mhz,setup_slack_ns,0.026879
qrd_engine_1200mhz,synth_cells,68607
qrd_engine_1200mhz,timed_endpoints,73357
qrd_engine_1200mhz,wire_length_um,605522
