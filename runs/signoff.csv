name,figure,value
jpe_engine,bench_beats_per_kcycle,1000
jpe_engine,bench_engines,8
jpe_engine,cell_area_um2,5319.56
jpe_engine,core_area_um2,12241.9
jpe_engine,die_area_um2,19213.4
jpe_engine,excepted_endpoints,8
jpe_engine,exceptions,7
jpe_engine,hold_slack_ns,0.007389
jpe_engine,period_ns,0.714
jpe_engine,power_mw,23.5926
jpe_engine,setup_slack_ns,0.023341
jpe_engine,synth_cells,30903
jpe_engine,timed_endpoints,44674
jpe_engine,wire_length_um,298956
