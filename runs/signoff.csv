name,figure,value
tarweed_rf,bench_cycles,3869
tarweed_rf,bench_uniform_ops_per_cycle,1
tarweed_rf,bench_vector_ops_per_cycle,1
tarweed_rf,bench_window_cycles,2400
tarweed_rf,cell_area_um2,6522.81
tarweed_rf,core_area_um2,20155
tarweed_rf,die_area_um2,20775.3
tarweed_rf,excepted_endpoints,1504
tarweed_rf,exceptions,10
tarweed_rf,hold_slack_ns,0.001652
tarweed_rf,max_delays_ns,1.176
tarweed_rf,period_ns,1.176
tarweed_rf,power_mw,124.16
tarweed_rf,setup_slack_ns,0.188976
tarweed_rf,synth_cells,30324
tarweed_rf,timed_endpoints,43340
tarweed_rf,wire_length_um,399021
