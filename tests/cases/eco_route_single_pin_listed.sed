# The net list to go with eco_route_single_pin_net.sed
$a spare_out
