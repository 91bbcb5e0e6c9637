VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 60 BY 1 STEP 54 0 ;
TRACKS X 116 DO 66 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 39 STEP 80 LAYER Pad ;
TRACKS X 116 DO 66 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 39 STEP 80 LAYER M9 ;
TRACKS X 116 DO 66 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 39 STEP 80 LAYER M8 ;
TRACKS X 16 DO 84 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 51 STEP 64 LAYER M7 ;
TRACKS X 60 DO 111 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 51 STEP 64 LAYER M6 ;
TRACKS X 12 DO 113 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 68 STEP 48 LAYER M5 ;
TRACKS X 45 DO 149 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 68 STEP 48 LAYER M4 ;
TRACKS X 9 DO 150 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 90 STEP 36 LAYER M3 ;
TRACKS X 9 DO 150 STEP 36 LAYER M2 ;
TRACKS X 9 DO 150 STEP 36 LAYER M2 ;
TRACKS X 9 DO 150 STEP 36 LAYER M2 ;
TRACKS X 9 DO 150 STEP 36 LAYER M2 ;
TRACKS X 9 DO 150 STEP 36 LAYER M2 ;
TRACKS X 9 DO 150 STEP 36 LAYER M2 ;
TRACKS X 9 DO 150 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 12 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 12 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 12 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 12 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 12 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 12 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 11 STEP 270 LAYER M2 ;
TRACKS X 9 DO 150 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 90 STEP 36 LAYER M1 ;
GCELLGRID X 0 DO 9 STEP 570 ;
GCELLGRID Y 0 DO 5 STEP 570 ;
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
      + LAYER M8 WIDTH 40 SPACING 80
      + LAYER M9 WIDTH 40 SPACING 80
      + LAYER Pad WIDTH 40 SPACING 2000
    ;
END NONDEFAULTRULES
COMPONENTS 6 ;
    - clkbuf BUFx4_ASAP7_75t_L + PLACED ( 1296 1080 ) N ;
    - flop DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - inv_in INVx1_ASAP7_75t_L + PLACED ( 1944 1350 ) FS ;
    - inv_out INVx1_ASAP7_75t_L + PLACED ( 4428 1350 ) FS ;
    - nand NAND2xp5_ASAP7_75t_L + PLACED ( 2700 1620 ) N ;
    - spare_inv INVx1_ASAP7_75t_L + PLACED ( 2268 1890 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 1212 ) N ;
    - data_in + NET data_in + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 1692 ) N ;
    - data_out + NET data_out + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 5388 1692 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 2172 ) N ;
END PINS
SPECIALNETS 7 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 4320 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 4320 1890 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 4320 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 4320 1620 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 4320 2160 ) ;
    - clk ( PIN clk ) ( clkbuf A ) + USE CLOCK
      + ROUTED M4 24 ( 53 1212 ) ( 84 1212 )
      + ROUTED M4 24 ( 0 1212 ) ( 57 1212 )
      NEW M3 18 ( 45 1188 ) ( 45 1221 )
      NEW M2 18 ( 36 1197 ) ( 1332 1197 )
      NEW M3 0 ( 45 1212 ) VIA34
      NEW M2 0 ( 45 1197 ) VIA23
      NEW M1 0 ( 1323 1197 ) VIA12 ;
    - clk_leaf ( clkbuf Y ) ( * CLK ) + USE CLOCK
      + ROUTED M2 18 ( 3236 1161 ) ( 3330 1161 )
      NEW M2 18 ( 1732 1161 ) ( 3254 1161 )
      NEW M2 18 ( 1635 1161 ) ( 1750 1161 )
      NEW M1 0 ( 3321 1161 ) VIA12
      NEW M1 0 ( 1644 1161 ) VIA12 ;
    - data_in ( PIN data_in ) ( inv_in A ) + USE SIGNAL
      + ROUTED M4 24 ( 53 1692 ) ( 84 1692 )
      + ROUTED M4 24 ( 0 1692 ) ( 57 1692 )
      NEW M3 18 ( 45 1530 ) ( 45 1701 )
      NEW M2 18 ( 36 1539 ) ( 1980 1539 )
      NEW M3 0 ( 45 1692 ) VIA34
      NEW M2 0 ( 45 1539 ) VIA23
      NEW M1 0 ( 1971 1539 ) VIA12 ;
    - data_n ( inv_in Y ) ( nand A ) + USE SIGNAL
      + ROUTED M3 18 ( 2709 1530 ) ( 2709 1674 )
      NEW M2 18 ( 2700 1665 ) ( 2736 1665 )
      NEW M2 18 ( 2070 1539 ) ( 2718 1539 )
      NEW M2 0 ( 2709 1665 ) VIA23
      NEW M2 0 ( 2709 1539 ) VIA23
      NEW M1 0 ( 2727 1665 ) VIA12
      NEW M1 0 ( 2079 1539 ) VIA12 ;
    - data_out ( PIN data_out ) ( * QN ) + USE SIGNAL
      + ROUTED M4 24 ( 5316 1692 ) ( 5329 1692 )
      + ROUTED M4 24 ( 5325 1692 ) ( 5400 1692 )
      NEW M3 18 ( 5337 1296 ) ( 5337 1701 )
      NEW M2 18 ( 4284 1305 ) ( 5346 1305 )
      NEW M3 0 ( 5337 1692 ) VIA34
      NEW M2 0 ( 5337 1305 ) VIA23
      NEW M1 0 ( 4293 1305 ) VIA12 ;
END SPECIALNETS
NETS 2 ;
    - enable ( PIN enable ) ( nand B ) + USE SIGNAL
      + ROUTED M4 ( 12 2172 ) ( 2817 * )
      NEW M3 ( 2817 1809 ) ( * 2172 )
      NEW M2 ( 2817 1809 ) ( 2835 * )
      NEW M3 ( 2817 2172 ) VIA34
      NEW M2 ( 2817 1809 ) VIA23
      NEW M1 ( 2835 1809 ) VIA12 ;
    - gated ( nand Y ) ( flop D ) ( inv_out A ) ( spare_inv A ) + USE SIGNAL
      + ROUTED M3 ( 3465 1539 ) ( * 1845 )
      NEW M3 ( 3465 1305 ) ( * 1539 )
      NEW M3 ( 2313 1845 ) ( * 1935 )
      NEW M2 ( 2295 1935 ) ( 2313 * )
      NEW M2 ( 2889 1845 ) ( 3465 * )
      NEW M2 ( 2313 1845 ) ( 2889 * )
      NEW M2 ( 3465 1539 ) ( 4455 * )
      NEW M2 ( 3465 1305 ) ( 3483 * )
      NEW M2 ( 2313 1935 ) VIA23
      NEW M2 ( 3465 1845 ) VIA23
      NEW M2 ( 2313 1845 ) VIA23
      NEW M2 ( 3465 1539 ) VIA23
      NEW M2 ( 3465 1305 ) VIA23
      NEW M1 ( 2295 1935 ) VIA12
      NEW M1 ( 2889 1845 ) VIA12
      NEW M1 ( 4455 1539 ) VIA12
      NEW M1 ( 3483 1305 ) VIA12 ;
END NETS
END DESIGN
