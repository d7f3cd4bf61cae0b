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

  // Data inputs take new random values after every shift edge. With
  // scan_enable at 1 every flop loads SI, so the chains must shift exactly
  // whatever reaches the D pins.
  logic         edge_valid;
  logic [607:0] edge_data;
  logic         node_valid;
  logic [63:0]  node_desc;
  logic         result_ready;
  logic [4:0]   ring_node_id;
  logic         ring_in_valid;
  logic [47:0]  ring_in_flit;

  task automatic draw_inputs();
    for (int word = 0; word < 19; word++) edge_data[word*32 +: 32] = $urandom;
    node_desc     = {$urandom, $urandom};
    ring_in_flit  = {$urandom, $urandom};
    ring_node_id  = $urandom;
    edge_valid    = $urandom;
    node_valid    = $urandom;
    result_ready  = $urandom;
    ring_in_valid = $urandom;
  endtask

  initial draw_inputs();

  always @(posedge scan_clk) begin
    #100;
    draw_inputs();
  end

  // The functional clocks are stopped and the resets released.
  esu dut (
    .clk            (1'b0),
    .rst_n          (1'b1),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b1),
    .scan_enable    (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .edge_valid     (edge_valid),
    .edge_data      (edge_data),
    .edge_ready     (),
    .node_valid     (node_valid),
    .node_desc      (node_desc),
    .node_ready     (),
    .result_valid   (),
    .result_data    (),
    .result_ready   (result_ready),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_flit   (ring_in_flit),
    .ring_out_valid (),
    .ring_out_flit  ()
  );

  // Settings capture flops
  // The shift constraints cut the hold check into their D pins, which is
  // safe only while each of them loads its scan-in source at every edge.
  // The map of sources is written from the netlist under test.
  esu_scan_capture_map u_capture_map ();

endmodule
