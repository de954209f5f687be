name,figure,value
rsq_bank,bench_beats_per_cycle,3.565
rsq_bank,bench_cycles,2298
rsq_bank,bench_idle_cycles,4166
rsq_bank,bench_idle_end_ns,5550
rsq_bank,bench_idle_start_ns,650
rsq_bank,bench_workload_end_ns,3007.6
rsq_bank,bench_workload_start_ns,306
rsq_bank,cell_area_um2,3149.89
rsq_bank,core_area_um2,7949.6
rsq_bank,die_area_um2,8339.76
rsq_bank,excepted_endpoints,0
rsq_bank,exceptions,2
rsq_bank,hold_slack_ns,0.006888
rsq_bank,period_ns,1.176
rsq_bank,power_mw,34.1375
rsq_bank,setup_slack_ns,0.038883
rsq_bank,synth_cells,16035
rsq_bank,timed_endpoints,14628
rsq_bank,wire_length_um,95301.3
rsq_bank_respin,bench_beats_per_cycle,3.565
rsq_bank_respin,bench_cycles,2298
rsq_bank_respin,bench_idle_cycles,4166
rsq_bank_respin,bench_idle_end_ns,5550
rsq_bank_respin,bench_idle_start_ns,650
rsq_bank_respin,bench_workload_end_ns,3007.6
rsq_bank_respin,bench_workload_start_ns,306
rsq_bank_respin,cell_area_um2,3149.89
rsq_bank_respin,core_area_um2,7949.6
rsq_bank_respin,die_area_um2,8339.76
rsq_bank_respin,excepted_endpoints,0
rsq_bank_respin,exceptions,2
rsq_bank_respin,hold_slack_ns,0.006839
rsq_bank_respin,period_ns,1.176
rsq_bank_respin,power_mw,34.1408
rsq_bank_respin,setup_slack_ns,0.038731
rsq_bank_respin,synth_cells,16033
rsq_bank_respin,timed_endpoints,14638
rsq_bank_respin,wire_length_um,95837.3
rsq_seq,bench_beats_per_cycle,3.565
rsq_seq,bench_cycles,2298
rsq_seq,bench_idle_cycles,4166
rsq_seq,bench_idle_end_ns,5550
rsq_seq,bench_idle_start_ns,650
rsq_seq,bench_workload_end_ns,3007.6
rsq_seq,bench_workload_start_ns,306
rsq_seq,cell_area_um2,4217.5
rsq_seq,core_area_um2,7904.46
rsq_seq,die_area_um2,8293.57
rsq_seq,excepted_endpoints,0
rsq_seq,exceptions,2
rsq_seq,hold_slack_ns,0.011689
rsq_seq,period_ns,1.176
rsq_seq,power_mw,7.98112
rsq_seq,setup_slack_ns,0.028446
rsq_seq,synth_cells,17959
rsq_seq,timed_endpoints,22066
rsq_seq,wire_length_um,168170
rsq_seq_respin,bench_beats_per_cycle,3.565
rsq_seq_respin,bench_cycles,2298
rsq_seq_respin,bench_idle_cycles,4166
rsq_seq_respin,bench_idle_end_ns,5550
rsq_seq_respin,bench_idle_start_ns,650
rsq_seq_respin,bench_workload_end_ns,3007.6
rsq_seq_respin,bench_workload_start_ns,306
rsq_seq_respin,cell_area_um2,4217.5
rsq_seq_respin,core_area_um2,7904.46
rsq_seq_respin,die_area_um2,8293.57
rsq_seq_respin,excepted_endpoints,0
rsq_seq_respin,exceptions,2
rsq_seq_respin,hold_slack_ns,0.011689
rsq_seq_respin,period_ns,1.176
rsq_seq_respin,power_mw,7.98112
rsq_seq_respin,setup_slack_ns,0.028446
rsq_seq_respin,synth_cells,17959
rsq_seq_respin,timed_endpoints,22066
rsq_seq_respin,wire_length_um,168170
rsq_top,bench_beats_per_cycle,3.565
rsq_top,bench_cycles,2298
rsq_top,bench_idle_cycles,4166
rsq_top,bench_idle_end_ns,5550
rsq_top,bench_idle_start_ns,650
rsq_top,bench_workload_end_ns,3007.6
rsq_top,bench_workload_start_ns,306
rsq_top,cell_area_um2,1978.72
rsq_top,core_area_um2,59872.3
rsq_top,die_area_um2,60949.7
rsq_top,excepted_endpoints,416
rsq_top,exceptions,21
rsq_top,hold_slack_ns,0.013744
rsq_top,max_delays_ns,1.176
rsq_top,period_ns,1.176
rsq_top,power_mw,151.33
rsq_top,setup_slack_ns,0.008937
rsq_top,synth_cells,7028
rsq_top,timed_endpoints,12532
rsq_top,wire_length_um,253217
rsq_top_respin,bench_beats_per_cycle,3.565
rsq_top_respin,bench_cycles,2298
rsq_top_respin,bench_idle_cycles,4166
rsq_top_respin,bench_idle_end_ns,5550
rsq_top_respin,bench_idle_start_ns,650
rsq_top_respin,bench_workload_end_ns,3007.6
rsq_top_respin,bench_workload_start_ns,306
rsq_top_respin,cell_area_um2,1978.72
rsq_top_respin,core_area_um2,59872.3
rsq_top_respin,die_area_um2,60949.7
rsq_top_respin,excepted_endpoints,416
rsq_top_respin,exceptions,21
rsq_top_respin,hold_slack_ns,0.013744
rsq_top_respin,max_delays_ns,1.176
rsq_top_respin,period_ns,1.176
rsq_top_respin,power_mw,151.343
rsq_top_respin,setup_slack_ns,0.008937
rsq_top_respin,synth_cells,7028
rsq_top_respin,timed_endpoints,12540
rsq_top_respin,wire_length_um,253217
