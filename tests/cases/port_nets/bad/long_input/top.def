VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN port_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 3 ;
    - in_buffer BUFx4_ASAP7_75t_R + PLACED ( 30000 10260 ) N ;
    - out_buffer BUFx4_ASAP7_75t_R + PLACED ( 36000 10260 ) N ;
    - core_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 10260 ) N ;
END COMPONENTS
PINS 4 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 10368 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 39958 10368 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -100 ) ( 800 100 )
        + FIXED ( 10000 19900 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -100 ) ( 800 100 )
        + FIXED ( 30000 19900 ) N ;
END PINS
NETS 4 ;
    - data_in ( PIN data_in ) ( in_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 42 10368 ) ( 30042 * )
      NEW M3 ( 30042 10368 ) ( * 10368 )
      NEW M4 ( 30042 10368 ) VIA34 ;
    - data_out ( PIN data_out ) ( out_buffer Y ) + USE SIGNAL
      + ROUTED M4 ( 36288 10368 ) ( 39958 * )
      NEW M4 ( 36288 10368 ) RECT ( -20 -12 20 12 ) ;
    - inner_in ( in_buffer Y ) ( core_reg D ) + USE SIGNAL
      + ROUTED M4 ( 3000 10368 ) ( 20100 * ) ;
    - inner_out ( core_reg QN ) ( out_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 20300 10368 ) ( 36100 * ) ;
END NETS
END DESIGN
