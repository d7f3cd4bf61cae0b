# ==========================================================================
# lane.def  placed lane that breaks the floorplan rules
# ==========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN esu_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 160000 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2922 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 157570 FS DO 2922 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
    - u_even fakeram_256x128 + FIRM ( 2160 19440 ) FN ;
    - u_odd fakeram_256x128 + FIRM ( 141120 19440 ) FN ;
    - u_descriptors fakeram_256x64 + FIRM ( 2160 108000 ) FN ;
    - stray INVx1_ASAP7_75t_R + PLACED ( 19500 30000 ) N ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 60000 30000 ) N ;
END COMPONENTS

PINS 3 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 50013 18 ) N ;
    - part_valid + NET part_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 19 )
        + PLACED ( 60021 18 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 70021 12 ) N ;
END PINS

SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 3000 0 ) ( 3000 160000 ) ;
END SPECIALNETS

NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) + USE SIGNAL ;
    - part_valid ( PIN part_valid ) + USE SIGNAL ;
    - n1 ( flop0 QN ) ( stray A ) + USE SIGNAL ;
END NETS

END DESIGN
