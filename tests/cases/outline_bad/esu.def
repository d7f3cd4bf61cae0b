VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN esu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 607500 304020 ) ;
END DESIGN
