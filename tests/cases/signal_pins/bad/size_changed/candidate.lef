VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tile
  FOREIGN tile 0 0 ;
  CLASS BLOCK ;
  SIZE 20.160 BY 11.340 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  13.96 0 18.96 10.8 ;
        RECT  3.96 0 8.96 10.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  8.96 0.000 10.56 10.8 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.056 10.716 10.08 10.8 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.992 0.084 5.016 ;
    END
  END data_in[0]
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  20.076 5.088 20.16 5.112 ;
    END
  END data_out[0]
  OBS
    LAYER M1 ;
     RECT  0 0 20.16 10.8 ;
    LAYER M2 ;
     RECT  0 0 20.16 10.8 ;
  END
END tile
END LIBRARY
