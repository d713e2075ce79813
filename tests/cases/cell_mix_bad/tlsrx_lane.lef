VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tlsrx_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 210 BY 105 ;
END tlsrx_lane

END LIBRARY
