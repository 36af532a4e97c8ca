name,figure,value
gnss_rre,bench_bist_end_ns,479052
gnss_rre,bench_bist_start_ns,349578
gnss_rre,bench_record_samples_per_cycle,1
gnss_rre,bench_replay_latency_cycles,11
gnss_rre,bench_replay_samples_per_cycle,1
gnss_rre,bench_workload_end_ns,479856
gnss_rre,bench_workload_start_ns,344755
gnss_rre,cell_area_um2,1.16615e+06
gnss_rre,core_area_um2,6.11675e+06
gnss_rre,die_area_um2,6.22668e+06
gnss_rre,excepted_endpoints,28030
gnss_rre,exceptions,56
gnss_rre,hold_slack_ns,0.051926
gnss_rre,max_delays_ns,8
gnss_rre,period_ns,8.4268
gnss_rre,power_mw,79.3164
gnss_rre,replay_latency_spread_cycles,0
gnss_rre,setup_slack_ns,0.25773
gnss_rre,synth_cells,53340
gnss_rre,timed_endpoints,118274
gnss_rre,wire_length_um,4.94839e+06
gnss_rre-dac,bench_bist_end_ns,479052
gnss_rre-dac,bench_bist_start_ns,349578
gnss_rre-dac,bench_format_window_following_max_cycles,10
gnss_rre-dac,bench_format_window_max_cycles,8
gnss_rre-dac,bench_format_window_min_cycles,7
gnss_rre-dac,bench_record_samples_per_cycle,1
gnss_rre-dac,bench_replay_latency_cycles,11
gnss_rre-dac,bench_replay_samples_per_cycle,1
gnss_rre-dac,bench_workload_end_ns,479856
gnss_rre-dac,bench_workload_start_ns,344755
gnss_rre-dac,cell_area_um2,1.16932e+06
gnss_rre-dac,core_area_um2,6.11675e+06
gnss_rre-dac,die_area_um2,6.22668e+06
gnss_rre-dac,excepted_endpoints,28054
gnss_rre-dac,exceptions,56
gnss_rre-dac,hold_slack_ns,0.050034
gnss_rre-dac,max_delays_ns,8
gnss_rre-dac,period_ns,8.4268
gnss_rre-dac,power_mw,79.4966
gnss_rre-dac,replay_latency_spread_cycles,0
gnss_rre-dac,setup_slack_ns,0.100938
gnss_rre-dac,synth_cells,54011
gnss_rre-dac,timed_endpoints,118309
gnss_rre-dac,wire_length_um,5.012e+06
gnss_rre-taps,bench_bist_end_ns,479052
gnss_rre-taps,bench_bist_start_ns,349578
gnss_rre-taps,bench_record_samples_per_cycle,1
gnss_rre-taps,bench_replay_latency_cycles,11
gnss_rre-taps,bench_replay_samples_per_cycle,1
gnss_rre-taps,bench_workload_end_ns,479856
gnss_rre-taps,bench_workload_start_ns,344755
gnss_rre-taps,cell_area_um2,1.20049e+06
gnss_rre-taps,core_area_um2,6.11675e+06
gnss_rre-taps,die_area_um2,6.22668e+06
gnss_rre-taps,excepted_endpoints,27513
gnss_rre-taps,exceptions,54
gnss_rre-taps,hold_slack_ns,0.007427
gnss_rre-taps,max_delays_ns,8
gnss_rre-taps,period_ns,8.4268
gnss_rre-taps,power_mw,112.312
gnss_rre-taps,replay_latency_spread_cycles,0
gnss_rre-taps,setup_slack_ns,0.243252
gnss_rre-taps,synth_cells,92836
gnss_rre-taps,timed_endpoints,114658
gnss_rre-taps,wire_length_um,5.06227e+06
