name,figure,value
tarweed_rf,bench_cycles,3869
tarweed_rf,bench_uniform_ops_per_cycle,1
tarweed_rf,bench_vector_ops_per_cycle,1
tarweed_rf,bench_window_cycles,2400
tarweed_rf,cell_area_um2,6351.51
tarweed_rf,core_area_um2,20155
tarweed_rf,die_area_um2,20775.3
tarweed_rf,die_aspect_ratio,1.18694
tarweed_rf,excepted_endpoints,1710
tarweed_rf,exceptions,9
tarweed_rf,hold_slack_ns,0.007194
tarweed_rf,max_delays_ns,1.176
tarweed_rf,period_ns,1.176
tarweed_rf,power_mw,123.359
tarweed_rf,setup_slack_ns,0.186195
tarweed_rf,synth_cells,30345
tarweed_rf,timed_endpoints,52816
tarweed_rf,wire_length_um,376189
tarweed_rf_compact,bench_cycles,3869
tarweed_rf_compact,bench_uniform_ops_per_cycle,1
tarweed_rf_compact,bench_vector_ops_per_cycle,1
tarweed_rf_compact,bench_window_cycles,2400
tarweed_rf_compact,cell_area_um2,6404.05
tarweed_rf_compact,core_area_um2,17537.7
tarweed_rf_compact,die_area_um2,18118
tarweed_rf_compact,die_aspect_ratio,1.24385
tarweed_rf_compact,excepted_endpoints,1710
tarweed_rf_compact,exceptions,9
tarweed_rf_compact,hold_slack_ns,0.007182
tarweed_rf_compact,max_delays_ns,1.176
tarweed_rf_compact,period_ns,1.176
tarweed_rf_compact,power_mw,123.494
tarweed_rf_compact,setup_slack_ns,0.175943
tarweed_rf_compact,synth_cells,30345
tarweed_rf_compact,timed_endpoints,52816
tarweed_rf_compact,wire_length_um,385679
tarweed_rf_compact_eco,bench_cycles,3869
tarweed_rf_compact_eco,bench_uniform_ops_per_cycle,1
tarweed_rf_compact_eco,bench_vector_ops_per_cycle,1
tarweed_rf_compact_eco,bench_window_cycles,2400
tarweed_rf_compact_eco,cell_area_um2,6404.05
tarweed_rf_compact_eco,core_area_um2,17537.7
tarweed_rf_compact_eco,die_area_um2,18118
tarweed_rf_compact_eco,die_aspect_ratio,1.24385
tarweed_rf_compact_eco,excepted_endpoints,1710
tarweed_rf_compact_eco,exceptions,9
tarweed_rf_compact_eco,hold_slack_ns,0.00699
tarweed_rf_compact_eco,max_delays_ns,1.176
tarweed_rf_compact_eco,period_ns,1.176
tarweed_rf_compact_eco,power_mw,123.529
tarweed_rf_compact_eco,setup_slack_ns,0.176158
tarweed_rf_compact_eco,synth_cells,30330
tarweed_rf_compact_eco,timed_endpoints,52820
tarweed_rf_compact_eco,wire_length_um,386116
tarweed_rf_eco,bench_cycles,3869
tarweed_rf_eco,bench_uniform_ops_per_cycle,1
tarweed_rf_eco,bench_vector_ops_per_cycle,1
tarweed_rf_eco,bench_window_cycles,2400
tarweed_rf_eco,cell_area_um2,6351.51
tarweed_rf_eco,core_area_um2,20155
tarweed_rf_eco,die_area_um2,20775.3
tarweed_rf_eco,die_aspect_ratio,1.18694
tarweed_rf_eco,excepted_endpoints,1710
tarweed_rf_eco,exceptions,9
tarweed_rf_eco,hold_slack_ns,0.007538
tarweed_rf_eco,max_delays_ns,1.176
tarweed_rf_eco,period_ns,1.176
tarweed_rf_eco,power_mw,123.392
tarweed_rf_eco,setup_slack_ns,0.184491
tarweed_rf_eco,synth_cells,30330
tarweed_rf_eco,timed_endpoints,52820
tarweed_rf_eco,wire_length_um,376625
tarweed_rf_fast,bench_cycles,4030
tarweed_rf_fast,bench_uniform_ops_per_cycle,1
tarweed_rf_fast,bench_vector_ops_per_cycle,1
tarweed_rf_fast,bench_window_cycles,2400
tarweed_rf_fast,cell_area_um2,6367.01
tarweed_rf_fast,core_area_um2,20155
tarweed_rf_fast,die_area_um2,20775.3
tarweed_rf_fast,die_aspect_ratio,1.18694
tarweed_rf_fast,energy_per_cycle_pj,144.34
tarweed_rf_fast,excepted_endpoints,1710
tarweed_rf_fast,exceptions,9
tarweed_rf_fast,hold_slack_ns,0.00604
tarweed_rf_fast,max_delays_ns,1
tarweed_rf_fast,period_ns,1
tarweed_rf_fast,power_mw,144.34
tarweed_rf_fast,setup_slack_ns,0.073129
tarweed_rf_fast,synth_cells,30497
tarweed_rf_fast,timed_endpoints,52816
tarweed_rf_fast,vector_ops_per_ns,1
tarweed_rf_fast,wire_length_um,390814
tarweed_rf_fast_eco,bench_cycles,4030
tarweed_rf_fast_eco,bench_uniform_ops_per_cycle,1
tarweed_rf_fast_eco,bench_vector_ops_per_cycle,1
tarweed_rf_fast_eco,bench_window_cycles,2400
tarweed_rf_fast_eco,cell_area_um2,6367.01
tarweed_rf_fast_eco,core_area_um2,20155
tarweed_rf_fast_eco,die_area_um2,20775.3
tarweed_rf_fast_eco,die_aspect_ratio,1.18694
tarweed_rf_fast_eco,energy_per_cycle_pj,144.384
tarweed_rf_fast_eco,excepted_endpoints,1710
tarweed_rf_fast_eco,exceptions,9
tarweed_rf_fast_eco,hold_slack_ns,0.006039
tarweed_rf_fast_eco,max_delays_ns,1
tarweed_rf_fast_eco,period_ns,1
tarweed_rf_fast_eco,power_mw,144.384
tarweed_rf_fast_eco,setup_slack_ns,0.072383
tarweed_rf_fast_eco,synth_cells,30478
tarweed_rf_fast_eco,timed_endpoints,52820
tarweed_rf_fast_eco,vector_ops_per_ns,1
tarweed_rf_fast_eco,wire_length_um,391289
