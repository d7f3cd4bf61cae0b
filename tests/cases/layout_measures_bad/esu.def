VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN esu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 640000 300000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 11480 BY 1000 STEP 54 270 ;
COMPONENTS 14 ;
    - u_lane0 esu_lane + FIXED ( 10000 40000 ) N ;
    - u_lane1 esu_lane + FIXED ( 146640 40000 ) N ;
    - u_lane2 esu_lane + FIXED ( 323280 40000 ) N ;
    - u_lane3 esu_lane + FIXED ( 447920 40000 ) N ;
    - cell0 INVx1_ASAP7_75t_R + PLACED ( 300000 10000 ) N ;
    - cell1 INVx1_ASAP7_75t_R + PLACED ( 300108 10000 ) N ;
    - cell2 INVx1_ASAP7_75t_R + PLACED ( 300216 10000 ) N ;
    - cell3 INVx1_ASAP7_75t_R + PLACED ( 300324 10000 ) N ;
    - cell4 INVx1_ASAP7_75t_R + PLACED ( 300432 10000 ) N ;
    - cell5 INVx1_ASAP7_75t_R + PLACED ( 300540 10000 ) N ;
    - cell6 INVx1_ASAP7_75t_SL + PLACED ( 300648 10000 ) N ;
    - cell7 INVx1_ASAP7_75t_SL + PLACED ( 300756 10000 ) N ;
    - cell8 INVx1_ASAP7_75t_SL + PLACED ( 300864 10000 ) N ;
    - cell9 INVx1_ASAP7_75t_SL + PLACED ( 300972 10000 ) N ;
END COMPONENTS
END DESIGN
