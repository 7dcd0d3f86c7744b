name,figure,value
qm,bench_back_to_back_dequeue_per_kcycle,500
qm,bench_credit_to_command_cycles,9
qm,bench_cycles,29787
qm,bench_dequeue_per_kcycle,498
qm,bench_enqueue_per_kcycle,500
qm,bench_one_macro_dequeue_per_kcycle,400
qm,bench_one_macro_enqueue_per_kcycle,400
qm,bench_single_cell_dequeue_per_kcycle,500
qm,bench_single_cell_enqueue_per_kcycle,500
qm,bench_single_port_dequeue_per_kcycle,500
qm,bench_stride_flows_dequeue_per_kcycle,493
qm,bench_stride_flows_enqueue_per_kcycle,500
qm,cell_area_um2,27307
qm,core_area_um2,54730.4
qm,die_area_um2,56340
qm,excepted_endpoints,412
qm,exceptions,10
qm,hold_slack_ns,0.006897
qm,max_delays_ns,1.176
qm,period_ns,1.176
qm,power_mw,83.2129
qm,setup_slack_ns,0.017092
qm,synth_cells,136808
qm,timed_endpoints,126198
qm,wire_length_um,1.49996e+06
