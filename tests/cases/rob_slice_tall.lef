VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rob_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 85.968 BY 168.48 ;
END rob_slice

END LIBRARY
