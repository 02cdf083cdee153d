MACRO tile
  CLASS BLOCK ;
  FOREIGN tile 0 0 ;
  SIZE 20.16 BY 10.8 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 3.96 0 5.56 10.8 ;
    END
  END VDD
END tile
