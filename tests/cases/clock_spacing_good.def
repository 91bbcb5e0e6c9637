VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_spacing_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 3240 ) ;
VIAS 1 ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
END VIAS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
    ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - clkbuf BUFx4_ASAP7_75t_L + PLACED ( 1296 1080 ) N ;
    - flop DFFHQNx1_ASAP7_75t_L + PLACED ( 3780 1080 ) N ;
    - inv_a INVx1_ASAP7_75t_L + PLACED ( 1944 2430 ) FS ;
    - inv_b INVx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - clk_trunk ( clkbuf Y ) ( flop CLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M4 ( 1000 2004 ) ( 4000 2004 )
      NEW M3 TAPER ( 4000 1500 ) ( 4000 2004 )
      NEW M3 TAPER ( 1000 1500 ) ( 1000 2004 )
      NEW M4 ( 4000 2004 ) VIA34_1_2_58_52
      NEW M4 ( 1000 2004 ) VIA34
      NEW M2 TAPER ( 4000 1500 ) VIA23
      NEW M2 TAPER ( 1000 1500 ) VIA23 ;
    - data_a ( inv_a A ) ( flop D ) + USE SIGNAL
      + ROUTED M4 ( 1500 2076 ) ( 3000 2076 )
      NEW M3 ( 3000 2076 ) ( 3000 2600 )
      NEW M4 ( 3000 2076 ) VIA34 ;
    - data_b ( inv_b A ) ( flop QN ) + USE SIGNAL
      + ROUTED M3 ( 4036 1400 ) ( 4036 1800 )
      NEW M3 ( 4036 1400 ) VIA23 ;
END NETS
END DESIGN
