# Operand bus output delay with the valid port misspelled
set_output_delay -clock clk -max 590 [get_ports operand_vaild]
