VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 1000 2000 ) ( 5320 6050 ) ;

PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -500 -1800 ) ( 500 1800 )
        + FIXED ( 3160 4025 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2164 6008 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2932 6008 ) N ;
    - data_in[1] + NET data_in[1] + DIRECTION INPUT
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 1000 3500 ) N
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 1000 3980 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + FIXED ( 5320 4012 ) W ;
END PINS

END DESIGN
