name,figure,value
tarweed_rf,bench_cycles,3869
tarweed_rf,bench_uniform_ops_per_cycle,1
tarweed_rf,bench_vector_ops_per_cycle,1
tarweed_rf,bench_window_cycles,2400
tarweed_rf,cell_area_um2,6215.41
tarweed_rf,core_area_um2,20155
tarweed_rf,die_area_um2,20775.3
tarweed_rf,die_aspect_ratio,1.18694
tarweed_rf,excepted_endpoints,1710
tarweed_rf,exceptions,9
tarweed_rf,hold_slack_ns,0.004651
tarweed_rf,max_delays_ns,1.176
tarweed_rf,period_ns,1.176
tarweed_rf,power_mw,123.247
tarweed_rf,setup_slack_ns,0.201931
tarweed_rf,synth_cells,30347
tarweed_rf,timed_endpoints,52810
tarweed_rf,wire_length_um,383454
tarweed_rf_eco,bench_cycles,3869
tarweed_rf_eco,bench_uniform_ops_per_cycle,1
tarweed_rf_eco,bench_vector_ops_per_cycle,1
tarweed_rf_eco,bench_window_cycles,2400
tarweed_rf_eco,cell_area_um2,6219.55
tarweed_rf_eco,core_area_um2,20155
tarweed_rf_eco,die_area_um2,20775.3
tarweed_rf_eco,die_aspect_ratio,1.18694
tarweed_rf_eco,excepted_endpoints,1710
tarweed_rf_eco,exceptions,9
tarweed_rf_eco,hold_slack_ns,0.00444
tarweed_rf_eco,max_delays_ns,1.176
tarweed_rf_eco,period_ns,1.176
tarweed_rf_eco,power_mw,123.287
tarweed_rf_eco,setup_slack_ns,0.201987
tarweed_rf_eco,synth_cells,30375
tarweed_rf_eco,timed_endpoints,52820
tarweed_rf_eco,wire_length_um,383958
tarweed_rf_fast,bench_cycles,4030
tarweed_rf_fast,bench_uniform_ops_per_cycle,1
tarweed_rf_fast,bench_vector_ops_per_cycle,1
tarweed_rf_fast,bench_window_cycles,2400
tarweed_rf_fast,cell_area_um2,6239.28
tarweed_rf_fast,core_area_um2,20155
tarweed_rf_fast,die_area_um2,20775.3
tarweed_rf_fast,die_aspect_ratio,1.18694
tarweed_rf_fast,energy_per_cycle_pj,144.072
tarweed_rf_fast,excepted_endpoints,1710
tarweed_rf_fast,exceptions,9
tarweed_rf_fast,hold_slack_ns,0.002707
tarweed_rf_fast,max_delays_ns,1
tarweed_rf_fast,period_ns,1
tarweed_rf_fast,power_mw,144.072
tarweed_rf_fast,setup_slack_ns,0.071009
tarweed_rf_fast,synth_cells,30426
tarweed_rf_fast,timed_endpoints,52810
tarweed_rf_fast,vector_ops_per_ns,1
tarweed_rf_fast,wire_length_um,386948
