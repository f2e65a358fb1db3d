name,figure,value
pwc,bench_cycles,11295
pwc,bench_drain_any_order_gbps,63.84
pwc,bench_drain_gbps,63.97
pwc,bench_drain_run_gbps,61.74
pwc,bench_ingress_any_order_gbps,64
pwc,bench_ingress_gbps,63.87
pwc,bench_ingress_run_gbps,61.93
pwc,bench_short_epoch_drain_gbps,33.96
pwc,bench_short_epoch_ingress_gbps,33.96
pwc,bench_window_end_ns,8152
pwc,bench_window_start_ns,3152
pwc,cell_area_um2,6670.6
pwc,core_area_um2,114088
pwc,die_area_um2,114088
pwc,excepted_endpoints,312
pwc,exceptions,18
pwc,hold_slack_ns,0.00763
pwc,max_delays_ns,1
pwc,period_ns,1
pwc,power_mw,504.274
pwc,setup_slack_ns,0.05241
pwc,synth_cells,19529
pwc,timed_endpoints,42978
pwc,wire_length_um,822108
pwc_b0,bench_cycles,11295
pwc_b0,bench_drain_any_order_gbps,63.84
pwc_b0,bench_drain_gbps,63.97
pwc_b0,bench_drain_run_gbps,61.74
pwc_b0,bench_ingress_any_order_gbps,64
pwc_b0,bench_ingress_gbps,63.87
pwc_b0,bench_ingress_run_gbps,61.93
pwc_b0,bench_short_epoch_drain_gbps,33.96
pwc_b0,bench_short_epoch_ingress_gbps,33.96
pwc_b0,bench_window_end_ns,8152
pwc_b0,bench_window_start_ns,3152
pwc_b0,cell_area_um2,6673.63
pwc_b0,core_area_um2,114088
pwc_b0,die_area_um2,114088
pwc_b0,eco_cells_pct,0.088877
pwc_b0,excepted_endpoints,312
pwc_b0,exceptions,18
pwc_b0,hold_slack_ns,0.002634
pwc_b0,max_delays_ns,1
pwc_b0,period_ns,1
pwc_b0,power_mw,504.285
pwc_b0,setup_slack_ns,0.052324
pwc_b0,synth_cells,45006
pwc_b0,timed_endpoints,42978
pwc_b0,wire_length_um,822181
pwc_b1,bench_cycles,11475
pwc_b1,bench_drain_any_order_gbps,63.84
pwc_b1,bench_drain_gbps,63.97
pwc_b1,bench_drain_run_gbps,61.74
pwc_b1,bench_ingress_any_order_gbps,64
pwc_b1,bench_ingress_gbps,63.87
pwc_b1,bench_ingress_run_gbps,61.93
pwc_b1,bench_short_epoch_drain_gbps,33.96
pwc_b1,bench_short_epoch_ingress_gbps,33.96
pwc_b1,bench_window_end_ns,8152
pwc_b1,bench_window_start_ns,3152
pwc_b1,cell_area_um2,6982.78
pwc_b1,core_area_um2,114088
pwc_b1,die_area_um2,114088
pwc_b1,eco_cells_pct,1.90282
pwc_b1,excepted_endpoints,312
pwc_b1,exceptions,18
pwc_b1,hold_slack_ns,0.002542
pwc_b1,max_delays_ns,1
pwc_b1,period_ns,1
pwc_b1,power_mw,504.726
pwc_b1,setup_slack_ns,0.067922
pwc_b1,synth_cells,19818
pwc_b1,timed_endpoints,43262
pwc_b1,wire_length_um,817568
pwc_b2,bench_cycles,11475
pwc_b2,bench_drain_any_order_gbps,63.84
pwc_b2,bench_drain_gbps,63.97
pwc_b2,bench_drain_run_gbps,61.74
pwc_b2,bench_ingress_any_order_gbps,64
pwc_b2,bench_ingress_gbps,63.87
pwc_b2,bench_ingress_run_gbps,61.93
pwc_b2,bench_short_epoch_drain_gbps,33.96
pwc_b2,bench_short_epoch_ingress_gbps,33.96
pwc_b2,bench_window_end_ns,8152
pwc_b2,bench_window_start_ns,3152
pwc_b2,cell_area_um2,6986.68
pwc_b2,core_area_um2,114088
pwc_b2,die_area_um2,114088
pwc_b2,eco_cells_pct,0.0663556
pwc_b2,excepted_endpoints,312
pwc_b2,exceptions,18
pwc_b2,hold_slack_ns,0.00254
pwc_b2,max_delays_ns,1
pwc_b2,period_ns,1
pwc_b2,power_mw,504.83
pwc_b2,setup_slack_ns,0.067864
pwc_b2,synth_cells,19788
pwc_b2,timed_endpoints,43262
pwc_b2,wire_length_um,818828
pwc_bank,bench_cycles,11295
pwc_bank,bench_drain_any_order_gbps,63.84
pwc_bank,bench_drain_gbps,63.97
pwc_bank,bench_drain_run_gbps,61.74
pwc_bank,bench_ingress_any_order_gbps,64
pwc_bank,bench_ingress_gbps,63.87
pwc_bank,bench_ingress_run_gbps,61.93
pwc_bank,bench_short_epoch_drain_gbps,33.96
pwc_bank,bench_short_epoch_ingress_gbps,33.96
pwc_bank,bench_window_end_ns,8152
pwc_bank,bench_window_start_ns,3152
pwc_bank,cell_area_um2,6910.77
pwc_bank,core_area_um2,15647.5
pwc_bank,die_area_um2,15647.5
pwc_bank,excepted_endpoints,0
pwc_bank,exceptions,2
pwc_bank,hold_slack_ns,0.007696
pwc_bank,period_ns,1
pwc_bank,power_mw,107.193
pwc_bank,setup_slack_ns,0.059286
pwc_bank,synth_cells,30082
pwc_bank,timed_endpoints,46352
pwc_bank,wire_length_um,327071
pwc_bank_b0,bench_cycles,11295
pwc_bank_b0,bench_drain_any_order_gbps,63.84
pwc_bank_b0,bench_drain_gbps,63.97
pwc_bank_b0,bench_drain_run_gbps,61.74
pwc_bank_b0,bench_ingress_any_order_gbps,64
pwc_bank_b0,bench_ingress_gbps,63.87
pwc_bank_b0,bench_ingress_run_gbps,61.93
pwc_bank_b0,bench_short_epoch_drain_gbps,33.96
pwc_bank_b0,bench_short_epoch_ingress_gbps,33.96
pwc_bank_b0,bench_window_end_ns,8152
pwc_bank_b0,bench_window_start_ns,3152
pwc_bank_b0,cell_area_um2,6915.28
pwc_bank_b0,core_area_um2,15647.5
pwc_bank_b0,die_area_um2,15647.5
pwc_bank_b0,eco_cells_pct,0.149543
pwc_bank_b0,excepted_endpoints,0
pwc_bank_b0,exceptions,2
pwc_bank_b0,hold_slack_ns,0.0041
pwc_bank_b0,period_ns,1
pwc_bank_b0,power_mw,107.195
pwc_bank_b0,setup_slack_ns,0.059236
pwc_bank_b0,synth_cells,40791
pwc_bank_b0,timed_endpoints,46352
pwc_bank_b0,wire_length_um,327231
pwc_bank_c0,bench_cycles,11295
pwc_bank_c0,bench_drain_any_order_gbps,63.84
pwc_bank_c0,bench_drain_gbps,63.97
pwc_bank_c0,bench_drain_run_gbps,61.74
pwc_bank_c0,bench_ingress_any_order_gbps,64
pwc_bank_c0,bench_ingress_gbps,63.87
pwc_bank_c0,bench_ingress_run_gbps,61.93
pwc_bank_c0,bench_short_epoch_drain_gbps,33.96
pwc_bank_c0,bench_short_epoch_ingress_gbps,33.96
pwc_bank_c0,bench_window_end_ns,8152
pwc_bank_c0,bench_window_start_ns,3152
pwc_bank_c0,c0_clock_power_mw,3.1282
pwc_bank_c0,c0_combinational_power_mw,4.09322
pwc_bank_c0,c0_register_file_power_mw,93.0584
pwc_bank_c0,c0_sequential_power_mw,6.27411
pwc_bank_c0,cell_area_um2,6829.04
pwc_bank_c0,core_area_um2,15647.5
pwc_bank_c0,die_area_um2,15647.5
pwc_bank_c0,excepted_endpoints,0
pwc_bank_c0,exceptions,2
pwc_bank_c0,hold_slack_ns,0.006768
pwc_bank_c0,period_ns,1
pwc_bank_c0,power_mw,106.554
pwc_bank_c0,setup_slack_ns,0.063229
pwc_bank_c0,synth_cells,30325
pwc_bank_c0,timed_endpoints,46352
pwc_bank_c0,wire_length_um,336234
pwc_c0,bench_cycles,11295
pwc_c0,bench_drain_any_order_gbps,63.84
pwc_c0,bench_drain_gbps,63.97
pwc_c0,bench_drain_run_gbps,61.74
pwc_c0,bench_ingress_any_order_gbps,64
pwc_c0,bench_ingress_gbps,63.87
pwc_c0,bench_ingress_run_gbps,61.93
pwc_c0,bench_short_epoch_drain_gbps,33.96
pwc_c0,bench_short_epoch_ingress_gbps,33.96
pwc_c0,bench_window_end_ns,8152
pwc_c0,bench_window_start_ns,3152
pwc_c0,c0_clock_power_mw,3.61322
pwc_c0,c0_combinational_power_mw,19.0625
pwc_c0,c0_register_file_power_mw,470.976
pwc_c0,c0_sequential_power_mw,9.04557
pwc_c0,cell_area_um2,6290.61
pwc_c0,core_area_um2,114088
pwc_c0,die_area_um2,114088
pwc_c0,excepted_endpoints,312
pwc_c0,exceptions,18
pwc_c0,hold_slack_ns,0.004102
pwc_c0,max_delays_ns,1
pwc_c0,period_ns,1
pwc_c0,power_mw,502.698
pwc_c0,setup_slack_ns,0.11174
pwc_c0,synth_cells,19672
pwc_c0,timed_endpoints,42974
pwc_c0,wire_length_um,859073
pwc_epoch,bench_cycles,11295
pwc_epoch,bench_drain_any_order_gbps,63.84
pwc_epoch,bench_drain_gbps,63.97
pwc_epoch,bench_drain_run_gbps,61.74
pwc_epoch,bench_ingress_any_order_gbps,64
pwc_epoch,bench_ingress_gbps,63.87
pwc_epoch,bench_ingress_run_gbps,61.93
pwc_epoch,bench_short_epoch_drain_gbps,33.96
pwc_epoch,bench_short_epoch_ingress_gbps,33.96
pwc_epoch,bench_window_end_ns,8152
pwc_epoch,bench_window_start_ns,3152
pwc_epoch,cell_area_um2,3020.57
pwc_epoch,core_area_um2,7433.7
pwc_epoch,die_area_um2,7433.7
pwc_epoch,excepted_endpoints,0
pwc_epoch,exceptions,2
pwc_epoch,hold_slack_ns,0.008868
pwc_epoch,period_ns,1
pwc_epoch,power_mw,44.6147
pwc_epoch,setup_slack_ns,0.025778
pwc_epoch,synth_cells,18490
pwc_epoch,timed_endpoints,14160
pwc_epoch,wire_length_um,146721
pwc_epoch_b0,bench_cycles,11295
pwc_epoch_b0,bench_drain_any_order_gbps,63.84
pwc_epoch_b0,bench_drain_gbps,63.97
pwc_epoch_b0,bench_drain_run_gbps,61.74
pwc_epoch_b0,bench_ingress_any_order_gbps,64
pwc_epoch_b0,bench_ingress_gbps,63.87
pwc_epoch_b0,bench_ingress_run_gbps,61.93
pwc_epoch_b0,bench_short_epoch_drain_gbps,33.96
pwc_epoch_b0,bench_short_epoch_ingress_gbps,33.96
pwc_epoch_b0,bench_window_end_ns,8152
pwc_epoch_b0,bench_window_start_ns,3152
pwc_epoch_b0,cell_area_um2,3021.85
pwc_epoch_b0,core_area_um2,7433.7
pwc_epoch_b0,die_area_um2,7433.7
pwc_epoch_b0,eco_cells_pct,0.0648569
pwc_epoch_b0,excepted_endpoints,0
pwc_epoch_b0,exceptions,2
pwc_epoch_b0,hold_slack_ns,0.005103
pwc_epoch_b0,period_ns,1
pwc_epoch_b0,power_mw,44.6152
pwc_epoch_b0,setup_slack_ns,0.025815
pwc_epoch_b0,synth_cells,21586
pwc_epoch_b0,timed_endpoints,14160
pwc_epoch_b0,wire_length_um,146762
pwc_epoch_b2,bench_cycles,11475
pwc_epoch_b2,bench_drain_any_order_gbps,63.84
pwc_epoch_b2,bench_drain_gbps,63.97
pwc_epoch_b2,bench_drain_run_gbps,61.74
pwc_epoch_b2,bench_ingress_any_order_gbps,64
pwc_epoch_b2,bench_ingress_gbps,63.87
pwc_epoch_b2,bench_ingress_run_gbps,61.93
pwc_epoch_b2,bench_short_epoch_drain_gbps,33.96
pwc_epoch_b2,bench_short_epoch_ingress_gbps,33.96
pwc_epoch_b2,bench_window_end_ns,8152
pwc_epoch_b2,bench_window_start_ns,3152
pwc_epoch_b2,cell_area_um2,3283.05
pwc_epoch_b2,core_area_um2,7433.7
pwc_epoch_b2,die_area_um2,7433.7
pwc_epoch_b2,excepted_endpoints,0
pwc_epoch_b2,exceptions,2
pwc_epoch_b2,hold_slack_ns,0.007085
pwc_epoch_b2,period_ns,1
pwc_epoch_b2,power_mw,44.7961
pwc_epoch_b2,setup_slack_ns,0.024705
pwc_epoch_b2,synth_cells,19210
pwc_epoch_b2,timed_endpoints,14342
pwc_epoch_b2,wire_length_um,156838
pwc_epoch_c0,bench_cycles,11295
pwc_epoch_c0,bench_drain_any_order_gbps,63.84
pwc_epoch_c0,bench_drain_gbps,63.97
pwc_epoch_c0,bench_drain_run_gbps,61.74
pwc_epoch_c0,bench_ingress_any_order_gbps,64
pwc_epoch_c0,bench_ingress_gbps,63.87
pwc_epoch_c0,bench_ingress_run_gbps,61.93
pwc_epoch_c0,bench_short_epoch_drain_gbps,33.96
pwc_epoch_c0,bench_short_epoch_ingress_gbps,33.96
pwc_epoch_c0,bench_window_end_ns,8152
pwc_epoch_c0,bench_window_start_ns,3152
pwc_epoch_c0,c0_clock_power_mw,1.99679
pwc_epoch_c0,c0_combinational_power_mw,0.998457
pwc_epoch_c0,c0_register_file_power_mw,37.6245
pwc_epoch_c0,c0_sequential_power_mw,4.14085
pwc_epoch_c0,cell_area_um2,3160.03
pwc_epoch_c0,core_area_um2,7433.7
pwc_epoch_c0,die_area_um2,7433.7
pwc_epoch_c0,excepted_endpoints,0
pwc_epoch_c0,exceptions,2
pwc_epoch_c0,hold_slack_ns,0.004572
pwc_epoch_c0,period_ns,1
pwc_epoch_c0,power_mw,44.7606
pwc_epoch_c0,setup_slack_ns,0.046235
pwc_epoch_c0,synth_cells,18690
pwc_epoch_c0,timed_endpoints,14150
pwc_epoch_c0,wire_length_um,148374
