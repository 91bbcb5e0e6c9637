# The east-most M7 strap of the first supply net moved 54 nm east along its whole length
0,/NEW M7 544 + SHAPE STRIPE ( 154630 \([0-9]*\) ) ( 154630 \([0-9]*\) )/s//NEW M7 544 + SHAPE STRIPE ( 154684 \1 ) ( 154684 \2 )/
