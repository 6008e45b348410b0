name,figure,value
jpe_engine,bench_beats_per_kcycle,1000
jpe_engine,bench_engines,8
jpe_engine,bench_peak_beats_per_kcycle,1000
jpe_engine,bench_peak_end_ns,8458.04
jpe_engine,bench_peak_start_ns,6573.8
jpe_engine,cell_area_um2,5307.48
jpe_engine,core_area_um2,12241.9
jpe_engine,die_area_um2,19213.4
jpe_engine,excepted_endpoints,8
jpe_engine,exceptions,7
jpe_engine,hold_slack_ns,0.007183
jpe_engine,period_ns,0.714
jpe_engine,power_mw,38.6645
jpe_engine,setup_slack_ns,0.0235
jpe_engine,synth_cells,30152
jpe_engine,timed_endpoints,44625
jpe_engine,wire_length_um,304197
jpe_top,bench_beats_per_kcycle,1000
jpe_top,bench_engines,8
jpe_top,bench_peak_beats_per_kcycle,1000
jpe_top,bench_peak_end_ns,8458.04
jpe_top,bench_peak_start_ns,6573.8
jpe_top,cell_area_um2,6838.78
jpe_top,core_area_um2,210407
jpe_top,die_area_um2,210407
jpe_top,excepted_endpoints,2588
jpe_top,exceptions,25
jpe_top,hold_slack_ns,0.008312
jpe_top,max_delays_ns,0.714
jpe_top,period_ns,0.714
jpe_top,power_mw,342.31
jpe_top,setup_slack_ns,0.023638
jpe_top,synth_cells,31268
jpe_top,throughput_beats_per_kcycle_at_8_engines,1000
jpe_top,timed_endpoints,76575
jpe_top,wire_length_um,861824
