// ==========================================================================
// esu_ring_tb.sv  ring node, settings crossing and resets testbench
// ==========================================================================

`timescale 1ps / 100fs

module esu_ring_tb;

  // Clock phases and reset points are drawn at random, so some delays are
  // not known when the bench is built.
  // verilator lint_off ZERODLY

  // ------------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------------

  localparam int CLK_PERIOD_PS     = 1111;
  localparam int RING_PERIOD_PS    = 5000;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int OFFSET_CYCLES     = 40;
  localparam int TRAFFIC_ROUNDS    = 20;
  localparam int SETTLE_LIMIT      = 20000;
  localparam int STATUS_LAG_LIMIT  = 20;
  localparam time RUN_LIMIT_PS     = 64'd5_000_000_000;

  localparam int CORE_ONLY = 0;
  localparam int RING_ONLY = 1;
  localparam int BOTH      = 2;

  localparam logic [8:0]  ADDRESS_SETTINGS = 9'h000;
  localparam logic [8:0]  ADDRESS_STATUS   = 9'h001;
  localparam logic [8:0]  ADDRESS_APPLIED  = 9'h002;
  localparam logic [3:0]  DEFAULT_THRESHOLD = 4'd8;
  localparam logic [15:0] DEFAULT_SLOPE     = 16'h3333;

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic [4:0]  ring_node_id;

  logic        ring_in_valid;
  logic [47:0] ring_in_flit;
  logic        ring_out_valid;
  logic        ring_out_valid_q;
  logic [47:0] ring_out_flit;

  logic        core_rst_n;
  logic        ring_rst_n_sync;
  logic        ring_rst_n_core;
  logic        edge_ready;
  logic        node_ready;
  logic        result_valid;

  logic        settings_req;
  logic [19:0] settings_word;
  logic        settings_ack;
  logic        status_req;
  logic [22:0] status_word;
  logic        status_ack;

  logic        router_idle;
  logic        seq_error;
  logic        last_error;
  logic [3:0]  cfg_threshold;
  logic [15:0] cfg_leaky_slope;
  logic        hold_assign;
  logic        core_ready;

  // The port registers of the other units are stood in for by core_ready,
  // which is high exactly when they may be.
  esu_reset u_reset (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .core_rst_n       (core_rst_n),
    .ring_rst_n_sync  (ring_rst_n_sync),
    .ring_rst_n_core  (ring_rst_n_core),
    .edge_ready_q     (core_ready),
    .node_ready_q     (core_ready),
    .result_valid_q   (core_ready),
    .ring_out_valid_q (ring_out_valid_q),
    .edge_ready       (edge_ready),
    .node_ready       (node_ready),
    .result_valid     (result_valid),
    .ring_out_valid   (ring_out_valid)
  );

  esu_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst_n_sync  (ring_rst_n_sync),
    .ring_node_id     (ring_node_id),
    .ring_in_valid    (ring_in_valid),
    .ring_in_flit     (ring_in_flit),
    .ring_out_valid_q (ring_out_valid_q),
    .ring_out_flit    (ring_out_flit),
    .settings_req     (settings_req),
    .settings_word    (settings_word),
    .settings_ack     (settings_ack),
    .status_req       (status_req),
    .status_word      (status_word),
    .status_ack       (status_ack)
  );

  esu_settings u_settings (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n_core (ring_rst_n_core),
    .settings_req    (settings_req),
    .settings_word   (settings_word),
    .settings_ack    (settings_ack),
    .status_req      (status_req),
    .status_word     (status_word),
    .status_ack      (status_ack),
    .router_idle     (router_idle),
    .seq_error       (seq_error),
    .last_error      (last_error),
    .cfg_threshold   (cfg_threshold),
    .cfg_leaky_slope (cfg_leaky_slope),
    .hold_assign     (hold_assign),
    .core_ready      (core_ready)
  );

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    #($urandom_range(0, CLK_PERIOD_PS - 1));
    forever begin
      #(CLK_PERIOD_PS / 2);
      clk = 1'b1;
      #(CLK_PERIOD_PS - CLK_PERIOD_PS / 2);
      clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #($urandom_range(0, RING_PERIOD_PS - 1));
    forever begin
      #(RING_PERIOD_PS / 2);
      ring_clk = 1'b1;
      #(RING_PERIOD_PS / 2);
      ring_clk = 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Scoreboard state
  // ------------------------------------------------------------------------

  int          errors;
  int          flits_checked;
  int          responses_checked;
  int          flits_dropped;
  int          settings_exchanges;
  int          status_exchanges;
  int          words_applied;
  int          trials;
  int          status_lag_worst;
  int          phase_hits [3][2][4];
  time         last_apply_time;
  time         last_ring_release_time;

  function automatic void fail(input string message);
    errors++;
    $error("%0t ps: %s", $time, message);
  endfunction

  function automatic logic [3:0] clamp_threshold(input logic [3:0] value);
    if (value < 4'd4) begin
      return 4'd4;
    end
    if (value > 4'd8) begin
      return 4'd8;
    end
    return value;
  endfunction

  // ------------------------------------------------------------------------
  // Ring stimulus
  // ------------------------------------------------------------------------

  logic        traffic_on;
  int          write_percent;
  logic        request_pending;
  logic [47:0] request_flit;

  function automatic logic [47:0] random_flit();
    logic        write;
    logic        response;
    logic [4:0]  node;
    logic [8:0]  address;
    logic [31:0] data;

    data     = $urandom;
    response = $urandom_range(0, 4) == 0;
    node     = ($urandom_range(0, 2) == 0) ? 5'($urandom) : ring_node_id;
    case ($urandom_range(0, 4))
      0       : address = ADDRESS_SETTINGS;
      1       : address = ADDRESS_STATUS;
      2       : address = ADDRESS_APPLIED;
      3       : address = 9'h003;
      default : address = 9'($urandom);
    endcase
    write = $urandom_range(0, 1) == 1;
    if (write && !response && node == ring_node_id && address == ADDRESS_SETTINGS) begin
      write = $urandom_range(0, 99) < write_percent;
    end
    return {write, response, node, address, data};
  endfunction

  // Inputs change a tenth of a period after the edge.
  initial begin
    ring_in_valid   = 1'b0;
    ring_in_flit    = '0;
    request_pending = 1'b0;
    forever begin
      @(posedge ring_clk);
      #(RING_PERIOD_PS / 10);
      if (request_pending) begin
        ring_in_valid   = 1'b1;
        ring_in_flit    = request_flit;
        request_pending = 1'b0;
      end else if (traffic_on) begin
        ring_in_valid = $urandom_range(0, 3) != 0;
        ring_in_flit  = random_flit();
      end else begin
        ring_in_valid = 1'b0;
        ring_in_flit  = random_flit();
      end
    end
  end

  // ------------------------------------------------------------------------
  // Ring model and checks
  // ------------------------------------------------------------------------

  logic        model_ready;
  logic [3:0]  model_threshold;
  logic [15:0] model_slope;

  initial begin
    model_ready = 1'b0;
  end

  always @(posedge ring_clk) begin : ring_check
    logic        in_valid;
    logic [47:0] in_flit;
    logic        node_in_reset;
    logic        pin_high;
    logic        here;
    logic        expected_valid;
    logic [47:0] expected_flit;
    logic        loose_data;
    logic [8:0]  address;
    logic [31:0] data;

    // Values before the edge
    in_valid      = ring_in_valid;
    in_flit       = ring_in_flit;
    node_in_reset = !ring_rst_n_sync;
    pin_high      = ring_rst_n;
    address       = in_flit[40:32];
    data          = in_flit[31:0];
    here          = in_valid && !in_flit[46] && in_flit[45:41] == ring_node_id;

    expected_valid = in_valid && !node_in_reset;
    expected_flit  = in_flit;
    loose_data     = 1'b0;
    if (here) begin
      expected_flit[46] = 1'b1;
      if (!in_flit[47]) begin
        case (address)
          ADDRESS_SETTINGS : expected_flit[31:0] = {model_slope, 12'd0, model_threshold};
          ADDRESS_STATUS   : loose_data = 1'b1;
          ADDRESS_APPLIED  : loose_data = 1'b1;
          default          : expected_flit[31:0] = 32'd0;
        endcase
      end
    end

    // SETTINGS model
    if (node_in_reset) begin
      model_ready     = 1'b1;
      model_threshold = DEFAULT_THRESHOLD;
      model_slope     = DEFAULT_SLOPE;
    end else if (here && in_flit[47] && address == ADDRESS_SETTINGS) begin
      model_threshold = clamp_threshold(data[3:0]);
      model_slope     = data[31:16];
    end

    if (in_valid && node_in_reset) begin
      flits_dropped++;
    end

    #1;

    // Output after the edge
    if (model_ready) begin
      if (ring_out_valid_q !== expected_valid) begin
        fail($sformatf("ring valid %b, expected %b", ring_out_valid_q, expected_valid));
      end else if (expected_valid) begin
        flits_checked++;
        if (loose_data) begin
          if (ring_out_flit[47:32] !== expected_flit[47:32]) begin
            fail($sformatf("ring response header %h, expected %h", ring_out_flit[47:32], expected_flit[47:32]));
          end
          if (address == ADDRESS_STATUS && ring_out_flit[31:3] !== 29'd0) begin
            fail($sformatf("STATUS read %h has bits above 2", ring_out_flit[31:0]));
          end
          if (address == ADDRESS_APPLIED && ring_out_flit[31:0] !== 32'd0
              && (ring_out_flit[15:4] !== 12'd0 || clamp_threshold(ring_out_flit[3:0]) !== ring_out_flit[3:0])) begin
            fail($sformatf("APPLIED read %h is no settings word", ring_out_flit[31:0]));
          end
        end else if (ring_out_flit !== expected_flit) begin
          fail($sformatf("ring flit %h, expected %h", ring_out_flit, expected_flit));
        end
        if (here) begin
          responses_checked++;
        end
      end
    end

    // Pin gating
    if (ring_out_valid !== (ring_out_valid_q & ring_rst_n)) begin
      fail("ring_out_valid is not gated by ring_rst_n");
    end
    if (ring_out_valid && !pin_high) begin
      fail("a flit that arrived during ring reset left the node");
    end
  end

  always @(negedge ring_rst_n) begin
    #1;
    if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid high while ring_rst_n is low");
    end
  end

  always @(negedge rst_n) begin
    #1;
    if (edge_ready !== 1'b0 || node_ready !== 1'b0 || result_valid !== 1'b0) begin
      fail("core port high while rst_n is low");
    end
  end

  // ------------------------------------------------------------------------
  // Router stand-in and core checks
  // ------------------------------------------------------------------------

  // Assignments reach the router two cycles after the balancer decides, so
  // router_idle can be high for a moment after hold_assign rises.
  int          busy;
  int          pipe_first;
  int          pipe_second;
  int          since_forward;
  int          idle_run;
  int          assign_percent;
  logic        errors_on;
  logic        core_model_ready;
  logic        model_seq_mismatch;
  logic        model_last_mismatch;

  assign router_idle = busy == 0;

  initial begin
    busy          = 0;
    idle_run      = 0;
    core_model_ready = 1'b0;
    pipe_first    = 0;
    pipe_second   = 0;
    since_forward = 0;
    seq_error     = 1'b0;
    last_error    = 1'b0;
  end

  always @(posedge clk) begin : core_check
    logic        in_reset;
    logic        ready_before;
    logic        hold_before;
    logic        idle_before;
    logic [19:0] word_before;
    int          busy_before;
    int          pipe_before;
    int          since_before;
    int          forwarded;

    // Values before the edge
    in_reset     = !core_rst_n;
    ready_before = core_ready;
    hold_before  = hold_assign;
    idle_before  = router_idle;
    word_before  = {cfg_leaky_slope, cfg_threshold};
    busy_before  = busy;
    pipe_before  = pipe_first + pipe_second;
    since_before = since_forward;
    idle_run     = (idle_before && hold_before) ? idle_run + 1 : 0;

    if (in_reset) begin
      core_model_ready    = 1'b1;
      model_seq_mismatch  = 1'b0;
      model_last_mismatch = 1'b0;
    end else begin
      model_seq_mismatch  = model_seq_mismatch | seq_error;
      model_last_mismatch = model_last_mismatch | last_error;
    end

    // Router stand-in
    forwarded = 0;
    if (busy_before > 0 && $urandom_range(0, 9) < 6) begin
      forwarded = $urandom_range(1, 4);
      if (forwarded > busy_before) begin
        forwarded = busy_before;
      end
    end
    if (in_reset) begin
      busy          <= 0;
      pipe_first    <= 0;
      pipe_second   <= 0;
      since_forward <= 0;
    end else begin
      pipe_first    <= (!hold_before && $urandom_range(0, 99) < assign_percent) ? $urandom_range(1, 12) : 0;
      pipe_second   <= pipe_first;
      busy          <= busy_before + pipe_second - forwarded;
      since_forward <= (forwarded > 0) ? 0 : since_before + 1;
    end
    seq_error  <= errors_on && $urandom_range(0, 2999) == 0;
    last_error <= errors_on && $urandom_range(0, 2999) == 0;

    #1;

    // Settings in force
    // Nothing is known before the first reset reaches the logic.
    if (core_model_ready) begin
      if (core_ready !== ready_before || {cfg_leaky_slope, cfg_threshold} !== word_before) begin
        last_apply_time = $time;
      end
      if (!in_reset && !ready_before && !hold_before) begin
        fail("hold_assign low before the first word was applied");
      end
      if (!in_reset && {cfg_leaky_slope, cfg_threshold} !== word_before) begin
        words_applied++;
        if (ready_before) begin
          if (!hold_before || idle_run < 5) begin
            fail($sformatf("word applied after %0d idle cycles under hold_assign", idle_run));
          end
          if (busy_before != 0 || pipe_before != 0 || since_before < 4) begin
            fail($sformatf("word applied with %0d edges left, %0d in flight, %0d cycles after a forward",
                           busy_before, pipe_before, since_before));
          end
        end else if (!core_ready) begin
          fail("first word applied without core_ready");
        end
      end
      if (core_ready && !ready_before && !in_reset && !ring_rst_n_sync) begin
        fail("core_ready rose while the ring node was in reset");
      end
    end
    if (!rst_n && (edge_ready || node_ready || result_valid)) begin
      fail("core port high while rst_n is low");
    end
  end

  always @(posedge ring_rst_n_sync) begin
    last_ring_release_time = $time;
  end

  // Exchange counts
  always @(posedge settings_ack) begin
    settings_exchanges++;
  end

  always @(posedge status_ack) begin
    status_exchanges++;
  end

  // ------------------------------------------------------------------------
  // Ring access and settling
  // ------------------------------------------------------------------------

  task automatic ring_access(input logic write, input logic [8:0] address,
                             input logic [31:0] data, output logic [31:0] value);
    @(posedge ring_clk);
    #(RING_PERIOD_PS / 2);
    request_flit    = {write, 1'b0, ring_node_id, address, data};
    request_pending = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    #2;
    if (ring_out_valid !== 1'b1 || ring_out_flit[47:32] !== {write, 1'b1, ring_node_id, address}) begin
      fail($sformatf("no response to access of %h", address));
    end
    value = ring_out_flit[31:0];
  endtask

  task automatic settle_and_check(input string label);
    int          waited;
    int          lag;
    time         reference;
    logic        traffic_before;
    logic [31:0] value;
    logic [31:0] applied;
    logic [31:0] status;

    traffic_before = traffic_on;
    traffic_on     = 1'b0;
    errors_on      = 1'b0;

    // Flits already on the wire land first.
    repeat (2) @(posedge ring_clk);
    #1;

    // Core follows the ring
    waited = 0;
    while (!(core_ready && !hold_assign
             && {cfg_leaky_slope, cfg_threshold} === {model_slope, model_threshold})) begin
      @(posedge clk);
      waited++;
      if (waited == SETTLE_LIMIT) begin
        fail($sformatf("%s: core did not apply %h%h", label, model_slope, model_threshold));
        break;
      end
    end

    // Ring copies follow the core
    applied = {cfg_leaky_slope, 12'd0, cfg_threshold};
    lag     = 0;
    forever begin
      ring_access(1'b0, ADDRESS_APPLIED, 32'd0, value);
      if (value === applied) begin
        break;
      end
      lag++;
      if (lag == 4 * STATUS_LAG_LIMIT) begin
        fail($sformatf("%s: APPLIED stays %h, core has %h", label, value, applied));
        break;
      end
    end

    // A copy that already matched says nothing about the lag.
    if (lag > 0) begin
      reference = (last_apply_time > last_ring_release_time) ? last_apply_time : last_ring_release_time;
      lag       = int'(($time - reference) / time'(RING_PERIOD_PS));
      if (lag > status_lag_worst) begin
        status_lag_worst = lag;
      end
      if (lag > STATUS_LAG_LIMIT) begin
        fail($sformatf("%s: APPLIED lagged the core by %0d ring cycles", label, lag));
      end
    end
    repeat (2 * STATUS_LAG_LIMIT) @(posedge ring_clk);

    ring_access(1'b0, ADDRESS_SETTINGS, 32'd0, value);
    if (value !== {model_slope, 12'd0, model_threshold}) begin
      fail($sformatf("%s: SETTINGS reads %h", label, value));
    end
    status = {29'd0, 1'b1, model_last_mismatch, model_seq_mismatch};
    ring_access(1'b0, ADDRESS_STATUS, 32'd0, value);
    if (value !== status) begin
      fail($sformatf("%s: STATUS reads %h, core has %h", label, value, status));
    end
    ring_access(1'b0, ADDRESS_APPLIED, 32'd0, value);
    if (value !== applied) begin
      fail($sformatf("%s: APPLIED reads %h, core has %h", label, value, applied));
    end

    traffic_on = traffic_before;
    errors_on  = traffic_before;
  endtask

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  task automatic pulse_resets(input int kind);
    fork
      begin
        if (kind != RING_ONLY) begin
          rst_n = 1'b0;
          #(CORE_RESET_CYCLES * CLK_PERIOD_PS);
          rst_n = 1'b1;
        end
      end
      begin
        if (kind != CORE_ONLY) begin
          ring_rst_n = 1'b0;
          #(RING_RESET_CYCLES * RING_PERIOD_PS);
          ring_rst_n = 1'b1;
        end
      end
    join
  endtask

  // The reset starts a whole number of clk cycles after the chosen request
  // rises, at a random point inside that cycle. Reset pins always move half
  // a picosecond off the clock grid, so that no check races a reset edge.
  task automatic reset_trial(input int kind, input int handshake, input int offset);
    logic [1:0] phase;

    if (handshake == 0) begin
      @(posedge settings_req);
    end else begin
      @(posedge status_req);
    end
    repeat (offset) @(posedge clk);
    #($urandom_range(1, CLK_PERIOD_PS - 2) + 0.5);
    phase = (handshake == 0) ? {settings_req, settings_ack} : {status_req, status_ack};
    phase_hits[kind][handshake][phase]++;
    pulse_resets(kind);
    trials++;
    settle_and_check($sformatf("trial %0d/%0d/%0d", kind, handshake, offset));
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin : sequence_main
    logic [31:0] value;
    logic [31:0] written;
    logic [15:0] slope;

    errors             = 0;
    flits_checked      = 0;
    responses_checked  = 0;
    flits_dropped      = 0;
    settings_exchanges = 0;
    status_exchanges   = 0;
    words_applied      = 0;
    trials             = 0;
    status_lag_worst   = 0;
    last_apply_time    = 0;
    last_ring_release_time = 0;
    traffic_on         = 1'b1;
    errors_on          = 1'b0;
    write_percent      = 10;
    assign_percent     = 20;
    ring_node_id       = 5'($urandom);

    // Power-up from a random state
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #0.5;
    pulse_resets(BOTH);
    repeat (4) @(posedge ring_clk);
    #1;
    if ($isunknown({core_ready, hold_assign, settings_req, settings_ack, status_req, status_ack,
                    ring_out_valid, edge_ready, node_ready, result_valid})) begin
      fail("control output unknown after reset");
    end
    settle_and_check("power-up");
    $display("power-up: node %0d, settings %h%h applied", ring_node_id, cfg_leaky_slope, cfg_threshold);

    // Register writes and reads
    traffic_on = 1'b0;
    for (int threshold = 0; threshold < 16; threshold++) begin
      slope   = 16'($urandom);
      written = {slope, 12'($urandom), 4'(threshold)};
      ring_access(1'b1, ADDRESS_SETTINGS, written, value);
      if (value !== written) begin
        fail($sformatf("write response %h, written %h", value, written));
      end
      ring_access(1'b0, ADDRESS_SETTINGS, 32'd0, value);
      if (value !== {slope, 12'd0, clamp_threshold(4'(threshold))}) begin
        fail($sformatf("SETTINGS reads %h after writing %h", value, written));
      end
      settle_and_check($sformatf("threshold %0d", threshold));
    end

    ring_access(1'b1, ADDRESS_STATUS, 32'hffff_ffff, value);
    ring_access(1'b1, ADDRESS_APPLIED, 32'hffff_ffff, value);
    ring_access(1'b1, 9'h003, 32'hffff_ffff, value);
    ring_access(1'b1, 9'h1ff, 32'hffff_ffff, value);
    ring_access(1'b0, 9'h003, 32'd0, value);
    if (value !== 32'd0) begin
      fail($sformatf("address 003 reads %h", value));
    end
    ring_access(1'b0, 9'h1ff, 32'd0, value);
    if (value !== 32'd0) begin
      fail($sformatf("address 1ff reads %h", value));
    end
    settle_and_check("read-only writes");
    $display("register access: done");

    // Random traffic with sticky flags
    traffic_on = 1'b1;
    errors_on  = 1'b1;
    for (int round = 0; round < TRAFFIC_ROUNDS; round++) begin
      repeat ($urandom_range(200, 800)) @(posedge ring_clk);
      settle_and_check($sformatf("traffic round %0d", round));
    end
    $display("traffic: %0d flits checked, %0d responses", flits_checked, responses_checked);

    // Access in the first cycle after a ring reset
    // The request is posted at the edge that ends the node's reset, so the
    // node registers it at the next edge.
    #0.5;
    pulse_resets(RING_ONLY);
    traffic_on = 1'b0;
    @(posedge ring_rst_n_sync);
    written         = {16'h1234, 12'd0, 4'd5};
    request_flit    = {1'b1, 1'b0, ring_node_id, ADDRESS_SETTINGS, written};
    request_pending = 1'b1;
    @(posedge ring_clk);
    #2;
    if (ring_out_valid !== 1'b1 || ring_out_flit !== {1'b1, 1'b1, ring_node_id, ADDRESS_SETTINGS, written}) begin
      fail("no response to the first write after ring reset");
    end
    ring_access(1'b0, ADDRESS_SETTINGS, 32'd0, value);
    if (value !== written) begin
      fail($sformatf("first write after ring reset lost, reads %h", value));
    end
    settle_and_check("first access after ring reset");
    traffic_on = 1'b1;
    errors_on  = 1'b1;

    // Resets in every cycle of both exchanges
    write_percent = 3;
    for (int kind = 0; kind < 3; kind++) begin
      for (int handshake = 0; handshake < 2; handshake++) begin
        for (int offset = 0; offset < OFFSET_CYCLES; offset++) begin
          reset_trial(kind, handshake, offset);
        end
      end
    end

    // Summary
    $display("reset trials: %0d", trials);
    $display("phase hits at reset (request, acknowledge = 00 01 10 11):");
    for (int kind = 0; kind < 3; kind++) begin
      for (int handshake = 0; handshake < 2; handshake++) begin
        $display("  %s reset, %s exchange: %4d %4d %4d %4d",
                 kind == CORE_ONLY ? "core" : kind == RING_ONLY ? "ring" : "both",
                 handshake == 0 ? "settings" : "status  ",
                 phase_hits[kind][handshake][0], phase_hits[kind][handshake][1],
                 phase_hits[kind][handshake][2], phase_hits[kind][handshake][3]);
        for (int phase = 0; phase < 4; phase++) begin
          if (phase_hits[kind][handshake][phase] == 0) begin
            fail("a handshake phase was never hit by a reset");
          end
        end
      end
    end
    $display("flits checked %0d, responses %0d, dropped in reset %0d",
             flits_checked, responses_checked, flits_dropped);
    $display("settings exchanges %0d, status exchanges %0d, words applied %0d",
             settings_exchanges, status_exchanges, words_applied);
    $display("worst APPLIED lag %0d ring cycles", status_lag_worst);
    if (errors != 0) begin
      $fatal(1, "esu_ring_tb: FAIL, %0d errors", errors);
    end
    $display("esu_ring_tb: PASS");
    $finish;
  end

  initial begin
    #(RUN_LIMIT_PS);
    $fatal(1, "esu_ring_tb: FAIL, run limit reached");
  end

  // verilator lint_on ZERODLY

endmodule
