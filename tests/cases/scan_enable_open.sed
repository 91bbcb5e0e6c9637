# Ring node out_data[20] loses its scan enable, so it loads its functional input during shift and chain 7 breaks there
/^ SDFHx[0-9]*_ASAP7_75t_[A-Z]* \\u_ring_node\.out_data\[20\]\$_DFF_P_ /,/;/s/\.SE([^)]*)/.SE(1'b0)/
