# A spare flop still clocked by its tie, stitched into a chain ahead of a working register
s/ ( spare_c00_flop0 SI )//
/( u_issue\.younger\\\[100\\\]\$_DFF_P_ SI )/s//( spare_c00_flop0 SI )/
/^NETS /a\    - spare_chain_link ( spare_c00_flop0 QN ) ( u_issue.younger\\[100\\]$_DFF_P_ SI ) + USE SIGNAL ;
