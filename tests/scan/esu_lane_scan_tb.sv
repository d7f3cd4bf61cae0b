// ==========================================================================
// esu_lane_scan_tb.sv  scan shift through the lane netlist
// ==========================================================================

`timescale 1ps / 1ps

module esu_lane_scan_tb;

  logic       clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  esu_scan_driver #(.CHAINS(4)) u_driver (
    .scan_clock (clk),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Functional inputs are held at 0 while the chains shift.
  esu_lane dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .beat_data       ('0),
    .beat_node       ('0),
    .beat_mask       ('0),
    .cfg_leaky_slope ('0),
    .part_valid      (),
    .part_ready      (1'b0),
    .part_tag        (),
    .part_split      (),
    .part_data       (),
    .credit_taken    (),
    .scan_enable     (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
