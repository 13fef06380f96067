name,figure,value
siamang_rbf,bench_beam_sums_per_sample,4
siamang_rbf,bench_psum_latency_cycles,2
siamang_rbf,cell_area_um2,9731.09
siamang_rbf,core_area_um2,39237.7
siamang_rbf,die_area_um2,40464.7
siamang_rbf,excepted_endpoints,494
siamang_rbf,exceptions,10
siamang_rbf,hold_slack_ns,0.009045
siamang_rbf,max_delays_ns,1
siamang_rbf,period_ns,1
siamang_rbf,power_mw,54.7082
siamang_rbf,setup_slack_ns,0.048938
siamang_rbf,synth_cells,50274
siamang_rbf,timed_endpoints,68888
siamang_rbf,wire_length_um,357765
