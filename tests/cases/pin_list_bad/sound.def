VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN esu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 592920 296460 ) ;
COMPONENTS 1 ;
    - u_lane0 esu_lane + FIXED ( 10000 40000 ) N ;
END COMPONENTS
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -92136 ) ( 272 92136 )
        + LAYER M7 ( -349072 -92136 ) ( -348528 92136 )
        + FIXED ( 470480 128052 ) N ;
    - node_desc[0] + NET node_desc[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 421980 296418 ) N ;
    - node_desc[10] + NET node_desc[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 422076 296418 ) N ;
    - node_desc[11] + NET node_desc[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 422172 296418 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 213852 ) N ;
    - ring_in_flit[0] + NET ring_in_flit[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 219036 ) N ;
    - ring_in_flit[1] + NET ring_in_flit[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 219228 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 284508 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 284412 42 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 284316 42 ) N ;
END PINS
END DESIGN
