name,figure,value
qm,bench_back_to_back_dequeue_per_kcycle,500
qm,bench_credit_to_command_cycles,9
qm,bench_cycles,29804
qm,bench_dequeue_per_kcycle,498
qm,bench_enqueue_per_kcycle,500
qm,bench_one_macro_dequeue_per_kcycle,420
qm,bench_one_macro_enqueue_per_kcycle,420
qm,bench_one_macro_single_dequeue_per_kcycle,267
qm,bench_one_macro_single_enqueue_per_kcycle,266
qm,bench_rate_backlog_dequeue_per_kcycle,500
qm,bench_rate_backlog_enqueue_per_kcycle,500
qm,bench_rate_backlog_lost_slots,0
qm,bench_rate_one_bank_dequeue_per_kcycle,474.1
qm,bench_rate_one_bank_enqueue_per_kcycle,500
qm,bench_rate_one_bank_lost_slots,0
qm,bench_rate_spread_dequeue_per_kcycle,485.6
qm,bench_rate_spread_enqueue_per_kcycle,500
qm,bench_rate_spread_lost_slots,0
qm,bench_single_cell_dequeue_per_kcycle,500
qm,bench_single_cell_enqueue_per_kcycle,500
qm,bench_single_port_dequeue_per_kcycle,500
qm,bench_single_port_spread_per_kcycle,365
qm,bench_stride_flows_dequeue_per_kcycle,493
qm,bench_stride_flows_enqueue_per_kcycle,500
qm,cell_area_um2,28299.9
qm,core_area_um2,55532.3
qm,die_area_um2,57153.6
qm,excepted_endpoints,468
qm,exceptions,10
qm,hold_slack_ns,0.006954
qm,max_delays_ns,1.176
qm,period_ns,1.176
qm,power_mw,81.6706
qm,setup_slack_ns,0.041471
qm,synth_cells,142745
qm,timed_endpoints,128760
qm,wire_length_um,1.51251e+06
qm_eco,bench_back_to_back_dequeue_per_kcycle,500
qm_eco,bench_credit_to_command_cycles,9
qm_eco,bench_cycles,29804
qm_eco,bench_dequeue_per_kcycle,498
qm_eco,bench_enqueue_per_kcycle,500
qm_eco,bench_one_macro_dequeue_per_kcycle,420
qm_eco,bench_one_macro_enqueue_per_kcycle,420
qm_eco,bench_one_macro_single_dequeue_per_kcycle,267
qm_eco,bench_one_macro_single_enqueue_per_kcycle,266
qm_eco,bench_rate_backlog_dequeue_per_kcycle,500
qm_eco,bench_rate_backlog_enqueue_per_kcycle,500
qm_eco,bench_rate_backlog_lost_slots,0
qm_eco,bench_rate_one_bank_dequeue_per_kcycle,474.1
qm_eco,bench_rate_one_bank_enqueue_per_kcycle,500
qm_eco,bench_rate_one_bank_lost_slots,0
qm_eco,bench_rate_spread_dequeue_per_kcycle,485.6
qm_eco,bench_rate_spread_enqueue_per_kcycle,500
qm_eco,bench_rate_spread_lost_slots,0
qm_eco,bench_single_cell_dequeue_per_kcycle,500
qm_eco,bench_single_cell_enqueue_per_kcycle,500
qm_eco,bench_single_port_dequeue_per_kcycle,500
qm_eco,bench_single_port_spread_per_kcycle,365
qm_eco,bench_stride_flows_dequeue_per_kcycle,493
qm_eco,bench_stride_flows_enqueue_per_kcycle,500
qm_eco,cell_area_um2,28415.6
qm_eco,core_area_um2,55532.3
qm_eco,die_area_um2,57153.6
qm_eco,eco_cells_touched,1600
qm_eco,excepted_endpoints,468
qm_eco,exceptions,10
qm_eco,hold_slack_ns,0.007753
qm_eco,max_delays_ns,1.176
qm_eco,period_ns,1.176
qm_eco,power_mw,81.8854
qm_eco,setup_slack_ns,0.041486
qm_eco,synth_cells,142745
qm_eco,timed_endpoints,128760
qm_eco,wire_length_um,1.51803e+06
