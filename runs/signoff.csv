name,figure,value
qrx_pipe,bench_batch_slots_seen,4
qrx_pipe,bench_cycles,26932
qrx_pipe,bench_datagram_latency_cycles,12
qrx_pipe,bench_datagram_latency_spread_cycles,0
qrx_pipe,bench_ingress_beats_per_cycle,1
qrx_pipe,bench_ingress_datagrams_per_cycle,0.5
qrx_pipe,bench_table_entries_at_first_rejection,751
qrx_pipe,bench_window_end_ns,7564.7
qrx_pipe,bench_window_start_ns,3800.7
qrx_pipe,cell_area_um2,6636.63
qrx_pipe,core_area_um2,20995.2
qrx_pipe,die_area_um2,21323
qrx_pipe,excepted_endpoints,0
qrx_pipe,exceptions,1
qrx_pipe,hold_slack_ns,0.009549
qrx_pipe,period_ns,0.941
qrx_pipe,power_mw,31.1264
qrx_pipe,setup_slack_ns,0.034372
qrx_pipe,synth_cells,35799
qrx_pipe,timed_endpoints,38890
qrx_pipe,wire_length_um,326975
qrx_pipe_eco,bench_batch_slots_seen,4
qrx_pipe_eco,bench_cycles,26932
qrx_pipe_eco,bench_datagram_latency_cycles,12
qrx_pipe_eco,bench_datagram_latency_spread_cycles,0
qrx_pipe_eco,bench_ingress_beats_per_cycle,1
qrx_pipe_eco,bench_ingress_datagrams_per_cycle,0.5
qrx_pipe_eco,bench_table_entries_at_first_rejection,751
qrx_pipe_eco,bench_window_end_ns,7564.7
qrx_pipe_eco,bench_window_start_ns,3800.7
qrx_pipe_eco,cell_area_um2,6665.26
qrx_pipe_eco,core_area_um2,20995.2
qrx_pipe_eco,die_area_um2,21323
qrx_pipe_eco,excepted_endpoints,0
qrx_pipe_eco,exceptions,1
qrx_pipe_eco,hold_slack_ns,0.009798
qrx_pipe_eco,period_ns,0.941
qrx_pipe_eco,power_mw,31.1688
qrx_pipe_eco,setup_slack_ns,0.012197
qrx_pipe_eco,synth_cells,35799
qrx_pipe_eco,timed_endpoints,38890
qrx_pipe_eco,wire_length_um,327327
qrx_top,bench_batch_slots_seen,4
qrx_top,bench_cycles,26932
qrx_top,bench_datagram_latency_cycles,12
qrx_top,bench_datagram_latency_spread_cycles,0
qrx_top,bench_ingress_beats_per_cycle,1
qrx_top,bench_ingress_datagrams_per_cycle,0.5
qrx_top,bench_table_entries_at_first_rejection,751
qrx_top,bench_window_end_ns,7564.7
qrx_top,bench_window_start_ns,3800.7
qrx_top,cell_area_um2,8476.87
qrx_top,core_area_um2,214914
qrx_top,die_area_um2,216230
qrx_top,excepted_endpoints,572
qrx_top,exceptions,7
qrx_top,hold_slack_ns,0.014018
qrx_top,max_delays_ns,0.941
qrx_top,period_ns,0.941
qrx_top,power_mw,269.027
qrx_top,setup_slack_ns,0.012491
qrx_top,synth_cells,26694
qrx_top,timed_endpoints,68904
qrx_top,wire_length_um,1.13385e+06
qrx_top_eco,bench_batch_slots_seen,4
qrx_top_eco,bench_cycles,26932
qrx_top_eco,bench_datagram_latency_cycles,12
qrx_top_eco,bench_datagram_latency_spread_cycles,0
qrx_top_eco,bench_ingress_beats_per_cycle,1
qrx_top_eco,bench_ingress_datagrams_per_cycle,0.5
qrx_top_eco,bench_table_entries_at_first_rejection,751
qrx_top_eco,bench_window_end_ns,7564.7
qrx_top_eco,bench_window_start_ns,3800.7
qrx_top_eco,cell_area_um2,8562.78
qrx_top_eco,core_area_um2,214914
qrx_top_eco,die_area_um2,216230
qrx_top_eco,excepted_endpoints,572
qrx_top_eco,exceptions,7
qrx_top_eco,hold_slack_ns,0.002222
qrx_top_eco,max_delays_ns,0.941
qrx_top_eco,period_ns,0.941
qrx_top_eco,power_mw,269.612
qrx_top_eco,setup_slack_ns,0.00355
qrx_top_eco,synth_cells,26694
qrx_top_eco,timed_endpoints,68904
qrx_top_eco,wire_length_um,1.17665e+06
