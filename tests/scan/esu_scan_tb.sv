// ==========================================================================
// esu_scan_tb.sv  scan shift through the top and lane netlists
// ==========================================================================

`timescale 1ps / 1ps

module esu_scan_tb;

  logic        scan_clk;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  esu_scan_driver #(.CHAINS(16)) u_driver (
    .scan_clock (scan_clk),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // The functional clocks are stopped and the resets released.
  esu dut (
    .clk            (1'b0),
    .rst_n          (1'b1),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b1),
    .scan_enable    (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .edge_valid     (1'b0),
    .edge_data      ('0),
    .edge_ready     (),
    .node_valid     (1'b0),
    .node_desc      ('0),
    .node_ready     (),
    .result_valid   (),
    .result_data    (),
    .result_ready   (1'b0),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .ring_node_id   ('0),
    .ring_in_valid  (1'b0),
    .ring_in_flit   ('0),
    .ring_out_valid (),
    .ring_out_flit  ()
  );

endmodule
