VERSION 5.8 ;
MACRO esu_lane
  CLASS BLOCK ;
  SIZE 113.94 BY 170.91 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
  END clk
END esu_lane
END LIBRARY
