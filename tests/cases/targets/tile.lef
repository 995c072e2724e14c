VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mce_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 99.198 BY 93.420 ;
END mce_tile

END LIBRARY
