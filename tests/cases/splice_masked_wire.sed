# A held segment of data_n with a MASK, which hold does not turn into special wiring
/^    - data_n /,/;$/s/NEW M2 ( 2079 1539 ) ( 2709 \* )/NEW M2 ( 2079 1539 ) MASK 1 ( 2709 * )/
