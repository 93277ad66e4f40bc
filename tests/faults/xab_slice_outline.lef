# Slice outline for the channel check
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO xab_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 36.342 BY 338.04 ;
END xab_slice

END LIBRARY
