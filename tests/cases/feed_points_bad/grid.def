VERSION 5.8 ;
DESIGN esu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M7 544 + SHAPE STRIPE ( 5832 2151 ) ( 5832 57849 )
      NEW M7 544 + SHAPE STRIPE ( 27432 2151 ) ( 27432 57849 )
      NEW M6 288 + SHAPE STRIPE ( 2160 3000 ) ( 57840 3000 )
      + USE POWER ;
    - VSS ( * VSS )
      + ROUTED M7 544 + SHAPE STRIPE ( 5160 2151 ) ( 5160 57849 )
      NEW M7 544 + SHAPE STRIPE ( 26760 2151 ) ( 26760 57849 )
      + USE GROUND ;
END SPECIALNETS
END DESIGN
