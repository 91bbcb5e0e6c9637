# spare_wb_half_0's clock taken off the write stage's gated clock onto the tie that holds its D
s/ ( spare_wb_half_0 CLK )//
s/( spare_wb_half_0 D )/& ( spare_wb_half_0 CLK )/
