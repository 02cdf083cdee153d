VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO align_frontend
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.0 BY 30.0 ;
END align_frontend

END LIBRARY
