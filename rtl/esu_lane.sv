// ==========================================================================
// esu_lane.sv  hardened lane partition
// ==========================================================================

module esu_lane #(
  parameter int FEATURE_COLUMNS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [607:0] beat_data,
  input  logic [95:0]  beat_node,
  input  logic [3:0]   beat_mask,
  input  logic [15:0]  cfg_leaky_slope,

  output logic         part_valid,
  input  logic         part_ready,
  output logic [5:0]   part_tag,
  output logic         part_split,
  output logic [295:0] part_data,
  output logic         credit_taken,

  input  logic         scan_enable,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // ------------------------------------------------------------------------
  // Reset port register
  // ------------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ------------------------------------------------------------------------
  // Scoring and staging
  // ------------------------------------------------------------------------

  logic         drain_valid;
  logic         drain_ready;
  logic [151:0] drain_edge;
  logic         bypass_valid;
  logic [151:0] bypass_edge;
  logic         bypass_take;

  esu_lane_input u_input (
    .clk             (clk),
    .rst_n           (reset_n),
    .beat_data       (beat_data),
    .beat_node       (beat_node),
    .beat_mask       (beat_mask),
    .cfg_leaky_slope (cfg_leaky_slope),
    .scan_enable     (scan_enable),
    .drain_valid     (drain_valid),
    .drain_ready     (drain_ready),
    .drain_edge      (drain_edge),
    .bypass_valid    (bypass_valid),
    .bypass_edge     (bypass_edge),
    .bypass_take     (bypass_take)
  );

  // ------------------------------------------------------------------------
  // Route to the scale stages or the edge FIFO
  // ------------------------------------------------------------------------
  // Edges take the short way into the scale stages only while the FIFO is
  // empty, so the order of edges never changes. Staging waits only when the
  // SRAM and the holding registers are full, which the queued limit of the
  // top never allows.

  logic         queue_accept;
  logic         queue_empty;
  logic         queue_head_valid;
  logic [151:0] queue_head_edge;
  logic         queue_push;
  logic         queue_pop;
  logic         scale_free;
  logic         scale_load;
  logic [151:0] scale_edge;
  logic         drain_take;

  assign queue_pop   = ~queue_empty & queue_head_valid & scale_free;
  assign drain_take  = queue_empty & scale_free & drain_valid;
  assign bypass_take = queue_empty & scale_free & bypass_valid;
  assign drain_ready = queue_accept;
  assign queue_push  = drain_valid & queue_accept & ~drain_take;
  assign scale_load  = queue_pop | drain_take | bypass_take;

  always_comb begin
    if (!queue_empty) begin
      scale_edge = queue_head_edge;
    end else if (drain_valid) begin
      scale_edge = drain_edge;
    end else begin
      scale_edge = bypass_edge;
    end
  end

  esu_lane_queue u_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_enable (scan_enable),
    .push       (queue_push),
    .push_edge  (drain_edge),
    .accept     (queue_accept),
    .empty      (queue_empty),
    .head_valid (queue_head_valid),
    .head_edge  (queue_head_edge),
    .pop        (queue_pop)
  );

  // ------------------------------------------------------------------------
  // Scale stages
  // ------------------------------------------------------------------------

  logic                          stall;
  logic                          next_valid;
  logic                          next_same_edge;
  logic [7:0]                    next_integer;
  logic                          edge_valid;
  logic                          edge_pass_first;
  logic                          edge_pass_last;
  logic [7:0]                    edge_integer;
  logic [5:0]                    edge_entry;
  logic                          edge_split;
  logic                          edge_segment_last;
  logic [32*FEATURE_COLUMNS-1:0] edge_scaled;
  logic [FEATURE_COLUMNS-1:0]    edge_negative;
  logic [6*FEATURE_COLUMNS-1:0]  edge_zeros;
  logic [31:0]                   edge_weight;

  esu_lane_scale #(
    .FEATURE_COLUMNS (FEATURE_COLUMNS)
  ) u_scale (
    .clk               (clk),
    .rst_n             (reset_n),
    .load              (scale_load),
    .load_edge         (scale_edge),
    .free              (scale_free),
    .stall             (stall),
    .taken             (credit_taken),
    .next_valid        (next_valid),
    .next_same_edge    (next_same_edge),
    .next_integer      (next_integer),
    .edge_valid        (edge_valid),
    .edge_pass_first   (edge_pass_first),
    .edge_pass_last    (edge_pass_last),
    .edge_integer      (edge_integer),
    .edge_entry        (edge_entry),
    .edge_split        (edge_split),
    .edge_segment_last (edge_segment_last),
    .edge_scaled       (edge_scaled),
    .edge_negative     (edge_negative),
    .edge_zeros        (edge_zeros),
    .edge_weight       (edge_weight)
  );

  // ------------------------------------------------------------------------
  // Running update and partial output
  // ------------------------------------------------------------------------

  esu_lane_accum #(
    .FEATURE_COLUMNS (FEATURE_COLUMNS)
  ) u_accum (
    .clk               (clk),
    .rst_n             (reset_n),
    .next_valid        (next_valid),
    .next_same_edge    (next_same_edge),
    .next_integer      (next_integer),
    .edge_valid        (edge_valid),
    .edge_pass_first   (edge_pass_first),
    .edge_pass_last    (edge_pass_last),
    .edge_integer      (edge_integer),
    .edge_entry        (edge_entry),
    .edge_split        (edge_split),
    .edge_segment_last (edge_segment_last),
    .edge_scaled       (edge_scaled),
    .edge_negative     (edge_negative),
    .edge_zeros        (edge_zeros),
    .edge_weight       (edge_weight),
    .stall             (stall),
    .part_valid        (part_valid),
    .part_ready        (part_ready),
    .part_tag          (part_tag),
    .part_split        (part_split),
    .part_data         (part_data)
  );

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------
  // The chains are stitched into the netlist after placement, which connects
  // these ports. Until then the outputs are tied low.

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_unused;
  assign scan_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 4'd0;

`ifndef SYNTHESIS
  // Checks start once the reset has been held for four cycles, because a
  // run from an unknown state clocks random values, the reset synchronizer's
  // own included, before the reset takes effect.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_cycles == 3'd4) begin
      checks_armed <= 1'b1;
    end
  end

  // Edges in the lane
  // The queued count is the edges received less the credits returned, as
  // the top counts it one cycle later. A credit must follow an edge that
  // entered the scale stages.
  int received;
  int loaded;
  int credited;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      received <= 0;
      loaded   <= 0;
      credited <= 0;
    end else begin
      received <= received + $countones(beat_mask);
      loaded   <= loaded + 32'(scale_load);
      credited <= credited + 32'(credit_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (received - credited <= 512)
        else $error("esu_lane: queued count %0d above 512", received - credited);
      assert (credited <= loaded)
        else $error("esu_lane: %0d credits returned for %0d edges into the scale stages", credited, loaded);
    end
  end
`endif

endmodule
