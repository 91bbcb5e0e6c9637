# Bad case for the view check: the functional model at SS under the shift model's library name
s/^library (tarweed_rf_func_slow) {$/library (tarweed_rf_shift_slow) {/
