name,figure,value
txe,bench_cycles,7900
txe,bench_idle_end_ns,58897
txe,bench_idle_start_ns,5524
txe,bench_idle_status_reads,941
txe,bench_lane_gap_max,224
txe,bench_mpixels_per_s,300
txe,bench_quarter_end_ns,204438
txe,bench_quarter_mpixels_per_s,75.2
txe,bench_quarter_start_ns,457
txe,bench_workload_end_ns,53147
txe,bench_workload_start_ns,457
txe,cell_area_um2,2.66094e+06
txe,core_area_um2,4.73041e+06
txe,die_area_um2,4.82792e+06
txe,excepted_endpoints,10489
txe,exceptions,11
txe,hold_slack_ns,0.114367
txe,max_delays_ns,6.667
txe,period_ns,6.667
txe,power_mw,71.8997
txe,setup_slack_ns,0.363038
txe,synth_cells,97939
txe,timed_endpoints,114849
txe,wire_length_um,8.45928e+06
txe_166,bench_cycles,7900
txe_166,bench_idle_end_ns,53044
txe_166,bench_idle_start_ns,5031
txe_166,bench_idle_status_reads,848
txe_166,bench_lane_gap_max,224
txe_166,bench_mpixels_per_s,333.3
txe_166,bench_quarter_end_ns,184005
txe_166,bench_quarter_mpixels_per_s,83.6
txe_166,bench_quarter_start_ns,459
txe_166,bench_workload_end_ns,47871
txe_166,bench_workload_start_ns,459
txe_166,cell_area_um2,2.65749e+06
txe_166,core_area_um2,4.73041e+06
txe_166,die_area_um2,4.82792e+06
txe_166,excepted_endpoints,10489
txe_166,exceptions,11
txe_166,hold_slack_ns,0.102736
txe_166,max_delays_ns,6
txe_166,period_ns,6
txe_166,power_mw,81.774
txe_166,setup_slack_ns,0.524337
txe_166,synth_cells,99090
txe_166,timed_endpoints,114849
txe_166,wire_length_um,8.50472e+06
txe_6lane,bench_cycles,8900
txe_6lane,bench_idle_end_ns,58897
txe_6lane,bench_idle_start_ns,5524
txe_6lane,bench_idle_status_reads,941
txe_6lane,bench_lane_gap_max,216
txe_6lane,bench_mpixels_per_s,267.4
txe_6lane,bench_quarter_end_ns,206145
txe_6lane,bench_quarter_mpixels_per_s,75.2
txe_6lane,bench_quarter_start_ns,457
txe_6lane,bench_workload_end_ns,59815
txe_6lane,bench_workload_start_ns,457
txe_6lane,cell_area_um2,2.31006e+06
txe_6lane,core_area_um2,4.16505e+06
txe_6lane,die_area_um2,4.25657e+06
txe_6lane,excepted_endpoints,9467
txe_6lane,exceptions,11
txe_6lane,hold_slack_ns,0.075826
txe_6lane,max_delays_ns,6.667
txe_6lane,period_ns,6.667
txe_6lane,power_mw,64.0729
txe_6lane,setup_slack_ns,0.37985
txe_6lane,synth_cells,84963
txe_6lane,timed_endpoints,100676
txe_6lane,wire_length_um,7.22051e+06
txe_eco1,bench_cycles,7900
txe_eco1,bench_idle_end_ns,58897
txe_eco1,bench_idle_start_ns,5524
txe_eco1,bench_idle_status_reads,941
txe_eco1,bench_lane_gap_max,224
txe_eco1,bench_mpixels_per_s,300
txe_eco1,bench_quarter_end_ns,204438
txe_eco1,bench_quarter_mpixels_per_s,75.2
txe_eco1,bench_quarter_start_ns,457
txe_eco1,bench_workload_end_ns,53147
txe_eco1,bench_workload_start_ns,457
txe_eco1,cell_area_um2,2.66698e+06
txe_eco1,core_area_um2,4.73041e+06
txe_eco1,die_area_um2,4.82792e+06
txe_eco1,excepted_endpoints,10489
txe_eco1,exceptions,11
txe_eco1,hold_slack_ns,0.081949
txe_eco1,max_delays_ns,6.667
txe_eco1,period_ns,6.667
txe_eco1,power_mw,77.007
txe_eco1,setup_slack_ns,0.27399
txe_eco1,synth_cells,97939
txe_eco1,timed_endpoints,114855
txe_eco1,wire_length_um,8.53665e+06
txe_eco2,bench_cycles,7900
txe_eco2,bench_idle_end_ns,58897
txe_eco2,bench_idle_start_ns,5524
txe_eco2,bench_idle_status_reads,941
txe_eco2,bench_lane_gap_max,224
txe_eco2,bench_mpixels_per_s,300
txe_eco2,bench_quarter_end_ns,204438
txe_eco2,bench_quarter_mpixels_per_s,75.2
txe_eco2,bench_quarter_start_ns,457
txe_eco2,bench_workload_end_ns,53147
txe_eco2,bench_workload_start_ns,457
txe_eco2,cell_area_um2,2.66094e+06
txe_eco2,core_area_um2,4.73041e+06
txe_eco2,die_area_um2,4.82792e+06
txe_eco2,excepted_endpoints,10489
txe_eco2,exceptions,11
txe_eco2,hold_slack_ns,0.114367
txe_eco2,max_delays_ns,6.667
txe_eco2,period_ns,6.667
txe_eco2,power_mw,71.8998
txe_eco2,setup_slack_ns,0.363038
txe_eco2,synth_cells,97944
txe_eco2,timed_endpoints,114849
txe_eco2,wire_length_um,8.45955e+06
