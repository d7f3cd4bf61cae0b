// ==========================================================================
// esu_reset_x_tb.sv  four-state check of control outputs after reset
// ==========================================================================

`timescale 1ps / 1ps

module esu_reset_x_tb;

  // ------------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------------

  localparam int          CORE_RESET_CYCLES = 8;
  localparam int          RING_RESET_CYCLES = 4;
  localparam int          SETTLE_CYCLES     = 400;
  localparam int          WAIT_LIMIT        = 3000;
  localparam int          REPORT_LIMIT      = 20;
  localparam logic [4:0]  RING_NODE         = 5'd9;
  localparam logic [8:0]  ADDRESS_SETTINGS  = 9'h000;
  localparam logic [8:0]  ADDRESS_STATUS    = 9'h001;
  localparam logic [8:0]  ADDRESS_APPLIED   = 9'h002;

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  // clk runs at 1.112 ns so that its edges fall on even picoseconds and the
  // other clocks' edges on odd ones, which keeps the domains race free.
  logic clk;
  logic ring_clk;
  logic scan_clk;

  initial begin
    clk = 1'b0;
    forever #556 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1;
    forever #2500 ring_clk = ~ring_clk;
  end

  initial begin
    scan_clk = 1'b0;
    #3;
    forever #5000 scan_clk = ~scan_clk;
  end

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------

  logic         rst_n;
  logic         ring_rst_n;
  logic         scan_mode;
  logic         scan_enable;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         edge_valid;
  logic [607:0] edge_data;
  logic         edge_ready;
  logic         node_valid;
  logic [63:0]  node_desc;
  logic         node_ready;
  logic         result_valid;
  logic [151:0] result_data;
  logic         result_ready;
  logic [4:0]   ring_node_id;
  logic         ring_in_valid;
  logic [47:0]  ring_in_flit;
  logic         ring_out_valid;
  logic [47:0]  ring_out_flit;

  esu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .edge_valid     (edge_valid),
    .edge_data      (edge_data),
    .edge_ready     (edge_ready),
    .node_valid     (node_valid),
    .node_desc      (node_desc),
    .node_ready     (node_ready),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_ready   (result_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_flit   (ring_in_flit),
    .ring_out_valid (ring_out_valid),
    .ring_out_flit  (ring_out_flit)
  );

  // ------------------------------------------------------------------------
  // Unknown control outputs
  // ------------------------------------------------------------------------

  bit     core_checking;
  bit     ring_checking;
  longint cycle;
  longint ring_cycle;
  longint core_checked;
  longint ring_checked;
  int     unknown_samples;

  // The run stops at the report limit, because an unknown ready spreads
  // through the handshakes and every later cycle fails as well.
  function automatic void report_unknown(string clock, longint at_cycle, string port, string value);
    unknown_samples++;
    $error("RESET X: %s cycle %0d: %s is %s", clock, at_cycle, port, value);
    if (unknown_samples == REPORT_LIMIT) finish_run();
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (core_checking) begin
      core_checked++;
      if ($isunknown(edge_ready)) report_unknown("clk", cycle, "edge_ready", $sformatf("%b", edge_ready));
      if ($isunknown(node_ready)) report_unknown("clk", cycle, "node_ready", $sformatf("%b", node_ready));
      if ($isunknown(result_valid)) report_unknown("clk", cycle, "result_valid", $sformatf("%b", result_valid));
      if ($isunknown(scan_out)) report_unknown("clk", cycle, "scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_checking) begin
      ring_checked++;
      if ($isunknown(ring_out_valid)) report_unknown("ring_clk", ring_cycle, "ring_out_valid", $sformatf("%b", ring_out_valid));
    end
  end

  // ------------------------------------------------------------------------
  // Core traffic
  // ------------------------------------------------------------------------

  logic [63:0]  descriptors [$];
  logic [607:0] beats [$];
  int           node_number;
  int           results;
  int           results_expected;
  int           result_hold_low;

  // Nodes of the given degrees, edges packed into full beats
  task automatic add_nodes(input int degrees [$]);
    logic [607:0] beat;
    logic [127:0] row;
    int           fill;
    fill = 0;
    beat = '0;
    foreach (degrees[n]) begin
      descriptors.push_back({16'h3F80 - 16'(n), 24'(degrees[n]), 24'(node_number + 16'h100)});
      for (int i = 0; i < degrees[n]; i++) begin
        for (int j = 0; j < 8; j++) begin
          row[16*j +: 16] = {1'b0, 8'(124 + (i + j) % 6), 7'(i * 13 + j)};
        end
        beat[152*fill +: 152] = {6'(node_number), i == degrees[n] - 1, 1'b1, 16'h3F00 + 16'(i), row};
        fill++;
        if (fill == 4) begin
          beats.push_back(beat);
          beat = '0;
          fill = 0;
        end
      end
      node_number++;
      results_expected++;
    end
    if (fill > 0) beats.push_back(beat);
  endtask

  // A core reset loses whatever was not yet accepted
  task automatic drop_traffic();
    descriptors.delete();
    beats.delete();
    node_number = 0;
    results = 0;
    results_expected = 0;
  endtask

  always @(posedge clk) begin
    if (rst_n === 1'b1 && edge_valid === 1'b1 && edge_ready === 1'b1) void'(beats.pop_front());
    if (rst_n === 1'b1 && node_valid === 1'b1 && node_ready === 1'b1) void'(descriptors.pop_front());
    if (rst_n === 1'b1 && result_valid === 1'b1 && result_ready === 1'b1) results++;

    edge_valid <= beats.size() > 0;
    if (beats.size() > 0) edge_data <= beats[0];
    node_valid <= descriptors.size() > 0;
    if (descriptors.size() > 0) node_desc <= descriptors[0];
    if (result_hold_low > 0) result_hold_low--;
    result_ready <= result_hold_low == 0;
  end

  task automatic wait_results(string phase);
    int waited;
    waited = 0;
    while ((results < results_expected || beats.size() > 0) && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    $display("RESET X phase %s: %0d of %0d results after %0d cycles", phase, results, results_expected, waited);
  endtask

  // ------------------------------------------------------------------------
  // Ring traffic
  // ------------------------------------------------------------------------

  logic [47:0] ring_flits [$];

  always @(posedge ring_clk) begin
    if (ring_flits.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_flit <= ring_flits.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_flit <= '0;
    end
  end

  task automatic ring_requests(logic [31:0] settings);
    ring_flits.push_back({1'b0, 1'b0, RING_NODE, ADDRESS_STATUS, 32'd0});
    ring_flits.push_back({1'b1, 1'b0, RING_NODE, ADDRESS_SETTINGS, settings});
    ring_flits.push_back({1'b0, 1'b0, RING_NODE + 5'd1, ADDRESS_APPLIED, 32'h1234_5678});
    ring_flits.push_back({1'b0, 1'b0, RING_NODE, ADDRESS_APPLIED, 32'd0});
  endtask

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  // The queues are emptied one edge after the pin falls, when the driver
  // has stopped counting transfers.
  task automatic core_reset();
    @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    drop_traffic();
    repeat (CORE_RESET_CYCLES - 1) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic ring_reset();
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    ring_flits.delete();
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = '0;
    edge_valid = 1'b0;
    edge_data = '0;
    node_valid = 1'b0;
    node_desc = '0;
    result_ready = 1'b1;
    ring_node_id = RING_NODE;
    ring_in_valid = 1'b0;
    ring_in_flit = '0;

    // Both resets at their minimum length from an unknown start
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
        core_checking = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
        ring_checking = 1'b1;
      end
    join

    add_nodes('{0, 1, 4, 8, 9, 12, 5, 16});
    ring_requests(32'h2000_0006);
    result_hold_low = 40;
    wait_results("first");

    // Core reset alone in mid-traffic
    add_nodes('{20, 3, 11});
    repeat (12) @(posedge clk);
    core_reset();
    add_nodes('{6, 10, 0, 7});
    wait_results("core reset");

    // Ring reset alone in mid-traffic
    add_nodes('{14, 2, 9});
    ring_requests(32'h3000_0008);
    repeat (3) @(posedge ring_clk);
    ring_reset();
    ring_requests(32'h4000_0005);
    wait_results("ring reset");

    // Both resets together in mid-traffic
    add_nodes('{13, 4});
    repeat (10) @(posedge clk);
    fork
      core_reset();
      ring_reset();
    join
    add_nodes('{9, 1, 17});
    ring_requests(32'h5000_0007);
    wait_results("both resets");

    repeat (SETTLE_CYCLES) @(posedge clk);
    finish_run();
  end

  function automatic void finish_run();
    if (unknown_samples == 0 && results < results_expected) begin
      $error("RESET X: traffic did not complete, %0d of %0d results", results, results_expected);
    end
    if (unknown_samples > 0 || results < results_expected) begin
      $display("RESET X CHECK FAIL: %0d unknown control output samples in %0d clk and %0d ring_clk cycles",
               unknown_samples, core_checked, ring_checked);
    end else begin
      $display("RESET X CHECK PASS: %0d clk and %0d ring_clk cycles, every control output 0 or 1",
               core_checked, ring_checked);
    end
    $finish;
  endfunction

endmodule
