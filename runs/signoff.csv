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
siamang_rbf_1100mhz,bench_beam_sums_per_sample,4
siamang_rbf_1100mhz,bench_psum_latency_cycles,2
siamang_rbf_1100mhz,bench_register_access_cycles,6
siamang_rbf_1100mhz,bench_register_first_access_cycles,5
siamang_rbf_1100mhz,bench_window_access_max_cycles,7
siamang_rbf_1100mhz,bench_window_access_min_cycles,5
siamang_rbf_1100mhz,cell_area_um2,9784.33
siamang_rbf_1100mhz,core_area_um2,39237.7
siamang_rbf_1100mhz,die_area_um2,40464.7
siamang_rbf_1100mhz,excepted_endpoints,494
siamang_rbf_1100mhz,exceptions,10
siamang_rbf_1100mhz,hold_slack_ns,0.008419
siamang_rbf_1100mhz,max_delays_ns,1.909
siamang_rbf_1100mhz,period_ns,0.909
siamang_rbf_1100mhz,power_mw,59.643
siamang_rbf_1100mhz,setup_slack_ns,0.029094
siamang_rbf_1100mhz,synth_cells,50612
siamang_rbf_1100mhz,timed_endpoints,68888
siamang_rbf_1100mhz,wire_length_um,356384
siamang_rbf_compact,bench_beam_sums_per_sample,4
siamang_rbf_compact,bench_held_start_to_sum_cycles,22
siamang_rbf_compact,bench_psum_latency_cycles,2
siamang_rbf_compact,bench_register_access_cycles,6
siamang_rbf_compact,bench_register_first_access_cycles,5
siamang_rbf_compact,bench_window_access_max_cycles,8
siamang_rbf_compact,bench_window_access_min_cycles,5
siamang_rbf_compact,cell_area_um2,9743.45
siamang_rbf_compact,core_area_um2,23097.5
siamang_rbf_compact,die_area_um2,24040.9
siamang_rbf_compact,excepted_endpoints,494
siamang_rbf_compact,exceptions,10
siamang_rbf_compact,hold_slack_ns,0.006534
siamang_rbf_compact,max_delays_ns,1
siamang_rbf_compact,period_ns,1
siamang_rbf_compact,power_mw,33.7355
siamang_rbf_compact,setup_slack_ns,0.046919
siamang_rbf_compact,standard_cell_power_mw,13.1622
siamang_rbf_compact,synth_cells,48396
siamang_rbf_compact,timed_endpoints,69368
siamang_rbf_compact,wire_length_um,319313
siamang_rbf_handshake,bench_beam_sums_per_sample,4
siamang_rbf_handshake,bench_psum_latency_cycles,2
siamang_rbf_handshake,bench_register_access_cycles,6
siamang_rbf_handshake,bench_register_first_access_cycles,5
siamang_rbf_handshake,bench_window_access_max_cycles,8
siamang_rbf_handshake,bench_window_access_min_cycles,5
siamang_rbf_handshake,cell_area_um2,9742.06
siamang_rbf_handshake,core_area_um2,39237.7
siamang_rbf_handshake,die_area_um2,40464.7
siamang_rbf_handshake,excepted_endpoints,494
siamang_rbf_handshake,exceptions,10
siamang_rbf_handshake,hold_slack_ns,0.009045
siamang_rbf_handshake,max_delays_ns,1
siamang_rbf_handshake,period_ns,1
siamang_rbf_handshake,power_mw,54.5419
siamang_rbf_handshake,setup_slack_ns,0.039033
siamang_rbf_handshake,synth_cells,50245
siamang_rbf_handshake,timed_endpoints,68888
siamang_rbf_handshake,wire_length_um,361651
siamang_rbf_line_start,bench_beam_sums_per_sample,4
siamang_rbf_line_start,bench_held_start_to_sum_cycles,22
siamang_rbf_line_start,bench_psum_latency_cycles,2
siamang_rbf_line_start,bench_register_access_cycles,6
siamang_rbf_line_start,bench_register_first_access_cycles,5
siamang_rbf_line_start,bench_window_access_max_cycles,8
siamang_rbf_line_start,bench_window_access_min_cycles,5
siamang_rbf_line_start,cell_area_um2,9761.57
siamang_rbf_line_start,core_area_um2,39237.7
siamang_rbf_line_start,die_area_um2,40464.7
siamang_rbf_line_start,excepted_endpoints,494
siamang_rbf_line_start,exceptions,10
siamang_rbf_line_start,hold_slack_ns,0.008468
siamang_rbf_line_start,max_delays_ns,1
siamang_rbf_line_start,period_ns,1
siamang_rbf_line_start,power_mw,34.0738
siamang_rbf_line_start,setup_slack_ns,0.044827
siamang_rbf_line_start,standard_cell_power_mw,13.5015
siamang_rbf_line_start,synth_cells,48396
siamang_rbf_line_start,timed_endpoints,69390
siamang_rbf_line_start,wire_length_um,358270
siamang_rbf_lowpower,bench_beam_sums_per_sample,4
siamang_rbf_lowpower,bench_psum_latency_cycles,2
siamang_rbf_lowpower,bench_register_access_cycles,6
siamang_rbf_lowpower,bench_register_first_access_cycles,5
siamang_rbf_lowpower,bench_window_access_max_cycles,8
siamang_rbf_lowpower,bench_window_access_min_cycles,5
siamang_rbf_lowpower,cell_area_um2,9705.18
siamang_rbf_lowpower,core_area_um2,39237.7
siamang_rbf_lowpower,die_area_um2,40464.7
siamang_rbf_lowpower,excepted_endpoints,494
siamang_rbf_lowpower,exceptions,10
siamang_rbf_lowpower,hold_slack_ns,0.007908
siamang_rbf_lowpower,max_delays_ns,1
siamang_rbf_lowpower,period_ns,1
siamang_rbf_lowpower,power_mw,33.8761
siamang_rbf_lowpower,setup_slack_ns,0.045299
siamang_rbf_lowpower,standard_cell_power_mw,13.3038
siamang_rbf_lowpower,synth_cells,48471
siamang_rbf_lowpower,timed_endpoints,69248
siamang_rbf_lowpower,wire_length_um,357982
siamang_rbf_spares,bench_beam_sums_per_sample,4
siamang_rbf_spares,bench_psum_latency_cycles,2
siamang_rbf_spares,bench_register_access_cycles,6
siamang_rbf_spares,bench_register_first_access_cycles,5
siamang_rbf_spares,bench_window_access_max_cycles,8
siamang_rbf_spares,bench_window_access_min_cycles,5
siamang_rbf_spares,cell_area_um2,9761.57
siamang_rbf_spares,core_area_um2,39237.7
siamang_rbf_spares,die_area_um2,40464.7
siamang_rbf_spares,excepted_endpoints,494
siamang_rbf_spares,exceptions,10
siamang_rbf_spares,hold_slack_ns,0.008468
siamang_rbf_spares,max_delays_ns,1
siamang_rbf_spares,period_ns,1
siamang_rbf_spares,power_mw,34.0737
siamang_rbf_spares,setup_slack_ns,0.044827
siamang_rbf_spares,standard_cell_power_mw,13.5015
siamang_rbf_spares,synth_cells,48471
siamang_rbf_spares,timed_endpoints,69388
siamang_rbf_spares,wire_length_um,358242
