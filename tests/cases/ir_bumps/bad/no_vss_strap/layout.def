VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 5000 0 ) ( 5000 60000 )
      NEW M9 1600 + SHAPE STRIPE ( 30000 0 ) ( 30000 60000 )
      NEW M9 1600 + SHAPE STRIPE ( 55000 0 ) ( 55000 60000 )
      NEW M9 1600 + SHAPE STRIPE ( 80000 0 ) ( 80000 60000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 10000 ) ( 100000 10000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 20000 ) ( 100000 20000 ) ;
END SPECIALNETS
END DESIGN
