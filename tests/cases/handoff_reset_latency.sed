# Bad case for the model check: rst_n bounded with the clock latency counted, so the reset rows'
# cause no longer holds and their listing must not stand
s/^set_max_delay -ignore_clock_latency \(.*\[get_ports rst_n\]\)$/set_max_delay \1/
