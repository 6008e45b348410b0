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
jpe_top,bench_beats_per_kcycle,1000
jpe_top,bench_engines,8
jpe_top,cell_area_um2,7066.14
jpe_top,core_area_um2,210407
jpe_top,die_area_um2,210407
jpe_top,excepted_endpoints,2588
jpe_top,exceptions,25
jpe_top,hold_slack_ns,0.005192
jpe_top,max_delays_ns,0.714
jpe_top,period_ns,0.714
jpe_top,power_mw,218.478
jpe_top,setup_slack_ns,0.011968
jpe_top,synth_cells,31268
jpe_top,throughput_beats_per_kcycle_at_8_engines,1000
jpe_top,timed_endpoints,76575
jpe_top,wire_length_um,890498
