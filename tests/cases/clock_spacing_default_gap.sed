# data_a moved down to the default M4 spacing (0.024 um) from the clock trunk, half its rule's 0.048 um
/^    - data_a /,/;$/s/2076/2052/g
