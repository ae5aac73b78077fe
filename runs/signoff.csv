name,figure,value
erl_corr,bench_corr_end_ns,410728
erl_corr,bench_corr_start_ns,22555
erl_corr,bench_idle_end_ns,954267
erl_corr,bench_idle_start_ns,934267
erl_corr,bench_peak_end_ns,141993
erl_corr,bench_peak_start_ns,22555
erl_corr,bench_step32_cycles,51
erl_corr,bench_update_cycles,127055
erl_corr,cell_area_um2,243855
erl_corr,core_area_um2,685625
erl_corr,die_area_um2,705729
erl_corr,excepted_endpoints,0
erl_corr,exceptions,6
erl_corr,hold_slack_ns,0.046747
erl_corr,period_ns,7.14
erl_corr,power_mw,29.2487
erl_corr,setup_slack_ns,0.304487
erl_corr,synth_cells,14180
erl_corr,timed_endpoints,9354
erl_corr,wire_length_um,606183
pitaya_erl,bench_corr_end_ns,410728
pitaya_erl,bench_corr_start_ns,22555
pitaya_erl,bench_idle_end_ns,954267
pitaya_erl,bench_idle_start_ns,934267
pitaya_erl,bench_peak_end_ns,141993
pitaya_erl,bench_peak_start_ns,22555
pitaya_erl,bench_step32_cycles,51
pitaya_erl,bench_update_cycles,127055
pitaya_erl,cell_area_um2,871416
pitaya_erl,core_area_um2,5.51252e+06
pitaya_erl,die_area_um2,5.61451e+06
pitaya_erl,excepted_endpoints,374
pitaya_erl,exceptions,33
pitaya_erl,hold_slack_ns,0.040277
pitaya_erl,max_delays_ns,7.14
pitaya_erl,period_ns,7.14
pitaya_erl,power_mw,193.954
pitaya_erl,setup_slack_ns,0.140492
pitaya_erl,synth_cells,46282
pitaya_erl,timed_endpoints,42692
pitaya_erl,wire_length_um,3.28212e+06
