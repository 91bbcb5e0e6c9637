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
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 1212 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 1692 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 5388 1692 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 2172 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 4320 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 4320 1890 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 4320 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 4320 1620 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 4320 2160 ) ;
END SPECIALNETS
NETS 7 ;
    - clk ( PIN clk ) ( clkbuf A ) + USE CLOCK
      + ROUTED M4 ( 45 1212 ) RECT ( 8 -12 39 12 ) 
      NEW M4 ( 12 1212 ) ( 45 * )
      NEW M3 ( 45 1197 ) ( * 1212 )
      NEW M2 ( 45 1197 ) ( 1323 * )
      NEW M3 ( 45 1212 ) VIA34
      NEW M2 ( 45 1197 ) VIA23
      NEW M1 ( 1323 1197 ) VIA12 ;
    - clk_leaf ( clkbuf Y ) ( flop CLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M2 TAPER ( 3245 1161 ) ( 3321 * )
      NEW M2 ( 1741 1161 ) ( 3245 * )
      NEW M2 TAPER ( 1644 1161 ) ( 1741 * )
      NEW M1 TAPER ( 3321 1161 ) VIA12
      NEW M1 TAPER ( 1644 1161 ) VIA12 ;
    - data_in ( PIN data_in ) ( inv_in A ) + USE SIGNAL
      + ROUTED M4 ( 45 1692 ) RECT ( 8 -12 39 12 ) 
      NEW M4 ( 12 1692 ) ( 45 * )
      NEW M3 ( 45 1539 ) ( * 1692 )
      NEW M2 ( 45 1539 ) ( 1971 * )
      NEW M3 ( 45 1692 ) VIA34
      NEW M2 ( 45 1539 ) VIA23
      NEW M1 ( 1971 1539 ) VIA12 ;
    - data_n ( inv_in Y ) ( nand A ) + USE SIGNAL
      + ROUTED M3 ( 2709 1539 ) ( * 1665 )
      NEW M2 ( 2709 1665 ) ( 2727 * )
      NEW M2 ( 2079 1539 ) ( 2709 * )
      NEW M2 ( 2709 1665 ) VIA23
      NEW M2 ( 2709 1539 ) VIA23
      NEW M1 ( 2727 1665 ) VIA12
      NEW M1 ( 2079 1539 ) VIA12 ;
    - data_out ( PIN data_out ) ( flop QN ) + USE SIGNAL
      + ROUTED M4 ( 5337 1692 ) RECT ( -21 -12 -8 12 ) 
      NEW M4 ( 5337 1692 ) ( 5388 * )
      NEW M3 ( 5337 1305 ) ( * 1692 )
      NEW M2 ( 4293 1305 ) ( 5337 * )
      NEW M3 ( 5337 1692 ) VIA34
      NEW M2 ( 5337 1305 ) VIA23
      NEW M1 ( 4293 1305 ) VIA12 ;
    - enable ( PIN enable ) ( nand B ) + USE SIGNAL ;
    - gated ( nand Y ) ( flop D ) ( inv_out A ) ( spare_inv A ) + USE SIGNAL ;
END NETS
END DESIGN
