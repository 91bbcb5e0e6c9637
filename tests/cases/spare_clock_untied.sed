# A spare flop taken off its tie onto a register's clock net, and left off the chains
s/ ( spare_c00_flop0 CLK )//
/( u_issue\.younger\\\[100\\\]\$_DFF_P_ CLK )/s//& ( spare_c00_flop0 CLK )/
