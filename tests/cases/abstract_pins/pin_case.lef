VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO pin_case
  FOREIGN pin_case 0 0 ;
  CLASS BLOCK ;
  SIZE 4.32 BY 4.05 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  1.66 0.225 2.66 3.825 ;
    END
  END VDD
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.152 3.966 1.176 4.05 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.92 3.966 1.944 4.05 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT  0 1.488 0.084 1.512 ;
    END
    PORT
      LAYER M4 ;
        RECT  0 1.968 0.084 1.992 ;
    END
  END data_in[1]
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  4.236 2 4.32 2.024 ;
    END
  END data_out
  OBS
    LAYER M1 ;
      RECT  0 0 4.32 4.05 ;
    LAYER M2 ;
      RECT  0 0 4.32 4.05 ;
  END
END pin_case

END LIBRARY
