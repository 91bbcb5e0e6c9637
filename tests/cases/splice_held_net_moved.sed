# The M2 segment of held net data_n one track (36 nm) north in the routed scratch DEF
/^    - data_n /,/;$/s/NEW M2 18 ( 2070 1539 ) ( 2718 1539 )/NEW M2 18 ( 2070 1575 ) ( 2718 1575 )/
