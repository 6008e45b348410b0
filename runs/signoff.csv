name,figure,value
jpe_engine,bench_beats_per_kcycle,1000
jpe_engine,bench_engines,8
jpe_engine,bench_peak_beats_per_kcycle,1000
jpe_engine,bench_peak_end_ns,8456.62
jpe_engine,bench_peak_start_ns,6572.37
jpe_engine,cell_area_um2,5484.7
jpe_engine,core_area_um2,12241.9
jpe_engine,die_area_um2,19213.4
jpe_engine,excepted_endpoints,8
jpe_engine,exceptions,7
jpe_engine,hold_slack_ns,0.008609
jpe_engine,period_ns,0.714
jpe_engine,power_mw,38.6083
jpe_engine,setup_slack_ns,0.026315
jpe_engine,synth_cells,31691
jpe_engine,timed_endpoints,44632
jpe_engine,wire_length_um,304361
jpe_top,bench_beats_per_kcycle,1000
jpe_top,bench_engines,8
jpe_top,bench_peak_beats_per_kcycle,1000
jpe_top,bench_peak_end_ns,8456.62
jpe_top,bench_peak_start_ns,6572.37
jpe_top,cell_area_um2,6900.03
jpe_top,core_area_um2,210407
jpe_top,die_area_um2,210407
jpe_top,excepted_endpoints,2596
jpe_top,exceptions,25
jpe_top,hold_slack_ns,0.009394
jpe_top,max_delays_ns,0.714
jpe_top,period_ns,0.714
jpe_top,power_mw,340.983
jpe_top,setup_slack_ns,0.022981
jpe_top,synth_cells,30559
jpe_top,throughput_beats_per_kcycle_at_8_engines,1000
jpe_top,timed_endpoints,76602
jpe_top,wire_length_um,867982
