// ==========================================================================
// esu_settings.sv  settings in force and core side of crossings
// ==========================================================================

module esu_settings (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n_core,

  input  logic        settings_req,
  input  logic [19:0] settings_word,
  output logic        settings_ack,

  output logic        status_req,
  output logic [22:0] status_word,
  input  logic        status_ack,

  input  logic        router_idle,
  input  logic        seq_error,
  input  logic        last_error,

  output logic [3:0]  cfg_threshold,
  output logic [15:0] cfg_leaky_slope,
  output logic        hold_assign,
  output logic        core_ready
);

  localparam logic [3:0]  DEFAULT_THRESHOLD = 4'd8;
  localparam logic [15:0] DEFAULT_SLOPE     = 16'h3333;
  localparam logic [2:0]  DRAIN_CYCLES      = 3'd4;

  logic [3:0]  settle_count;
  logic        settled;

  logic        settings_req_sync;
  logic        stale_request;
  logic        capture;
  logic [19:0] captured_word;
  logic        word_fresh;
  logic [19:0] next_settings;
  logic        captured_word_differs;
  logic        apply_first;
  logic        start_hold;
  logic        drained;
  logic        apply_word;
  logic [2:0]  idle_count;

  logic        seq_mismatch;
  logic        last_mismatch;
  logic [19:0] applied_word;

  logic        status_ack_sync;
  logic        status_start;

  // Settling time after reset
  // No word is captured for 15 cycles after a core reset, because the ring
  // can still withdraw or answer a request that is up to two ring_clk cycles
  // old.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settle_count <= 4'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign settled = settle_count == 4'd15;

  // Settings capture
  esu_sync #(.WIDTH(1)) u_settings_req_sync (
    .clk      (clk),
    .data_in  (settings_req),
    .data_out (settings_req_sync)
  );

  // A request that was pending through a core reset carries the word from
  // before it, so it is acknowledged without being applied, and the ring
  // node sends its current word in the next exchange.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stale_request <= settings_req_sync;
    end else if (capture | ~settings_req_sync) begin
      stale_request <= 1'b0;
    end
  end

  assign capture = settled & ring_rst_n_core & settings_req_sync & ~settings_ack;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settings_ack <= 1'b0;
    end else if (capture) begin
      settings_ack <= 1'b1;
    end else if (~settings_req_sync) begin
      settings_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      captured_word <= settings_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      word_fresh <= 1'b0;
    end else begin
      word_fresh <= capture & ~stale_request;
    end
  end

  // Word compare
  // The compare is registered at the capture, so that start_hold and the
  // hold_assign update start from registers. It is made against the settings
  // in force one cycle later, when start_hold reads it, and only a drained
  // apply in the capture cycle changes those, hence next_settings.
  // The register loads from the ring node's word, and its name keeps it under
  // the shift constraints' hold cut on captured_word*. Shift hold padding on
  // this crossing would break its one-period bound in func.
  assign next_settings = apply_word ? captured_word : {cfg_leaky_slope, cfg_threshold};

  always_ff @(posedge clk) begin
    if (capture) begin
      captured_word_differs <= settings_word != next_settings;
    end
  end

  // Apply decision
  // The first word after a core reset applies at once, as nothing has been
  // assigned yet. A later change waits until the router has forwarded every
  // assigned edge and the lanes have scored them.
  assign apply_first  = word_fresh & ~core_ready;
  assign start_hold   = word_fresh & core_ready & ~hold_assign & captured_word_differs;
  assign drained      = core_ready & hold_assign & router_idle & (idle_count == DRAIN_CYCLES);
  assign apply_word   = apply_first | drained;

  // The count restarts whenever router_idle falls, which also covers an
  // assignment that was on its way to the router when hold_assign rose.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      idle_count <= 3'd0;
    end else if (~hold_assign | ~router_idle) begin
      idle_count <= 3'd0;
    end else if (idle_count != DRAIN_CYCLES) begin
      idle_count <= idle_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hold_assign <= 1'b1;
    end else if (apply_word) begin
      hold_assign <= 1'b0;
    end else if (start_hold) begin
      hold_assign <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else if (apply_first) begin
      core_ready <= 1'b1;
    end
  end

  // Settings in force
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_threshold   <= DEFAULT_THRESHOLD;
      cfg_leaky_slope <= DEFAULT_SLOPE;
    end else if (apply_word) begin
      cfg_threshold   <= captured_word[3:0];
      cfg_leaky_slope <= captured_word[19:4];
    end
  end

  // Sticky flags
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      seq_mismatch  <= 1'b0;
      last_mismatch <= 1'b0;
    end else begin
      seq_mismatch  <= seq_mismatch | seq_error;
      last_mismatch <= last_mismatch | last_error;
    end
  end

  // Status exchange
  // The exchange runs on through a core reset, which clears the word it
  // carries, and only the ring reset returns it to idle.
  esu_sync #(.WIDTH(1)) u_status_ack_sync (
    .clk      (clk),
    .data_in  (status_ack),
    .data_out (status_ack_sync)
  );

  assign status_start = ~status_req & ~status_ack_sync;
  assign applied_word = core_ready ? {cfg_leaky_slope, cfg_threshold} : 20'd0;

  always_ff @(posedge clk) begin
    if (!ring_rst_n_core) begin
      status_req <= 1'b0;
    end else if (status_start) begin
      status_req <= 1'b1;
    end else if (status_ack_sync) begin
      status_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_start) begin
      status_word <= {core_ready, last_mismatch, seq_mismatch, applied_word};
    end
  end

endmodule
