# spare_wb_half_1 moved onto the clock of another gate (the issue queue's younger flags)
s/ ( spare_wb_half_1 CLK )//
/( u_issue\.younger\\\[100\\\]\$_DFF_P_ CLK )/s//& ( spare_wb_half_1 CLK )/
