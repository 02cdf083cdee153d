VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 2 ;
    - u_frontend align_frontend + FIXED ( 5000 5000 ) N ;
    - u_core core + PLACED ( 30000 5000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 3200 + SHAPE STRIPE ( 30000 0 ) ( * 60000 )
      NEW M9 1600 + SHAPE STRIPE ( 0 52000 ) ( 60000 52000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 10000 ) ( 60000 10000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 15000 0 ) ( 15000 60000 )
      NEW M9 1600 + SHAPE STRIPE ( 45000 0 ) ( 45000 60000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 20000 ) ( 60000 20000 ) ;
END SPECIALNETS
END DESIGN
