# A changed net of one pin (the open output of spare_inv) in the held DEF, which the router leaves
# without wiring
s/^NETS 2 ;$/NETS 3 ;/
/^END NETS$/i\    - spare_out ( spare_inv Y ) + USE SIGNAL ;
