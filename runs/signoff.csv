name,figure,value
ldpc_dec,bench_cnu_units,1
ldpc_dec,bench_codeword_cycles,9264
ldpc_dec,bench_iteration_cycles,2874
ldpc_dec,bench_posterior_loop_cycles,54
ldpc_dec,bench_workload_cycles,62421
ldpc_dec,cell_area_um2,20100.6
ldpc_dec,core_area_um2,61511.3
ldpc_dec,die_area_um2,63685.4
ldpc_dec,excepted_endpoints,1115
ldpc_dec,exceptions,20
ldpc_dec,hold_slack_ns,0.008018
ldpc_dec,iteration_margin_cycles,76
ldpc_dec,max_delays_ns,0.8
ldpc_dec,period_ns,0.833333
ldpc_dec,power_mw,143.9
ldpc_dec,setup_slack_ns,0.018474
ldpc_dec,synth_cells,105242
ldpc_dec,timed_endpoints,105058
ldpc_dec,wire_length_um,1.29748e+06
ldpc_dec_compact,bench_cnu_units,1
ldpc_dec_compact,bench_codeword_cycles,9264
ldpc_dec_compact,bench_iteration_cycles,2874
ldpc_dec_compact,bench_posterior_loop_cycles,54
ldpc_dec_compact,bench_workload_cycles,62421
ldpc_dec_compact,cell_area_um2,20076.6
ldpc_dec_compact,core_area_um2,55212.7
ldpc_dec_compact,core_aspect,1.25773
ldpc_dec_compact,die_area_um2,57274.9
ldpc_dec_compact,excepted_endpoints,1115
ldpc_dec_compact,exceptions,20
ldpc_dec_compact,hold_slack_ns,0.006124
ldpc_dec_compact,iteration_margin_cycles,76
ldpc_dec_compact,max_delays_ns,0.8
ldpc_dec_compact,period_ns,0.833333
ldpc_dec_compact,power_mw,143.426
ldpc_dec_compact,setup_slack_ns,0.012888
ldpc_dec_compact,synth_cells,105242
ldpc_dec_compact,timed_endpoints,105058
ldpc_dec_compact,wire_length_um,1.21838e+06
