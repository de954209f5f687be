name,figure,value
rsq_bank,bench_beats_per_cycle,3.565
rsq_bank,bench_cycles,2298
rsq_bank,bench_idle_cycles,4166
rsq_bank,bench_idle_end_ns,5470
rsq_bank,bench_idle_start_ns,570
rsq_bank,bench_workload_end_ns,2922.9
rsq_bank,bench_workload_start_ns,221.3
rsq_bank_respin,bench_beats_per_cycle,3.565
rsq_bank_respin,bench_cycles,2298
rsq_bank_respin,bench_idle_cycles,4166
rsq_bank_respin,bench_idle_end_ns,5470
rsq_bank_respin,bench_idle_start_ns,570
rsq_bank_respin,bench_workload_end_ns,2922.9
rsq_bank_respin,bench_workload_start_ns,221.3
rsq_bank_respin,cell_area_um2,3122.63
rsq_bank_respin,core_area_um2,7899.44
rsq_bank_respin,die_area_um2,8288.44
rsq_bank_respin,excepted_endpoints,0
rsq_bank_respin,exceptions,2
rsq_bank_respin,hold_slack_ns,0.005102
rsq_bank_respin,period_ns,1.176
rsq_bank_respin,power_mw,35.1334
rsq_bank_respin,setup_slack_ns,0.008782
rsq_bank_respin,synth_cells,15832
rsq_bank_respin,timed_endpoints,14554
rsq_bank_respin,wire_length_um,95971
rsq_seq,bench_beats_per_cycle,3.565
rsq_seq,bench_cycles,2298
rsq_seq,bench_idle_cycles,4166
rsq_seq,bench_idle_end_ns,5470
rsq_seq,bench_idle_start_ns,570
rsq_seq,bench_workload_end_ns,2922.9
rsq_seq,bench_workload_start_ns,221.3
rsq_top,bench_beats_per_cycle,3.565
rsq_top,bench_cycles,2298
rsq_top,bench_idle_cycles,4166
rsq_top,bench_idle_end_ns,5470
rsq_top,bench_idle_start_ns,570
rsq_top,bench_workload_end_ns,2922.9
rsq_top,bench_workload_start_ns,221.3
