VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO esu_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 116.640 BY 174.960 ;
  SYMMETRY X Y ;
END esu_lane

END LIBRARY
