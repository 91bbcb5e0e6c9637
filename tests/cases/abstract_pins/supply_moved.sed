# Supply pin VDD moved 0.5 um east, as a grade whose M9 straps left the slot's positions
/^  PIN VDD$/,/^  END VDD$/s/RECT  1\.66 0\.225 2\.66 3\.825 ;/RECT  2.16 0.225 3.16 3.825 ;/
