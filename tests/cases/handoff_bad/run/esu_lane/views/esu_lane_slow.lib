library (esu_lane_slow) {
  time_unit : "1ps";
  cell (esu_lane) {
    pin (clk) { direction : input; clock : true; }
  }
}
