# The ready output named wrongly in the hand-off constraints
s/\[get_ports issue_ready\]/[get_ports issue_redy]/
