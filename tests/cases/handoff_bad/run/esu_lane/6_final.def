VERSION 5.8 ;
DESIGN esu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 113940 170910 ) ;
END DESIGN
