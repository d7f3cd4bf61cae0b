// ==========================================================================
// esu_balancer.sv  node assignment, tags and lane counters
// ==========================================================================

module esu_balancer (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_ready,
  input  logic        scan_enable = 1'b0,

  input  logic        node_valid,
  input  logic [63:0] node_desc,
  output logic        node_ready_q,

  input  logic [3:0]  cfg_threshold,
  input  logic        hold_assign,

  output logic        asg_valid,
  input  logic        asg_ready,
  output logic [23:0] asg_degree,
  output logic [15:0] asg_score,
  output logic [5:0]  asg_tag,
  output logic        asg_split,
  output logic [1:0]  asg_lane,
  output logic [5:0]  asg_seq,

  output logic        node_rec_valid,
  output logic [5:0]  node_rec_tag,
  output logic        node_rec_split,
  output logic        node_rec_empty,
  output logic [23:0] node_rec_id,

  input  logic        free_valid,
  input  logic [2:0]  free_entries,

  input  logic [2:0]  fwd_count [4],
  input  logic [2:0]  fwd_split [4],
  input  logic        credit_taken [4],
  output logic [9:0]  lane_queued [4]
);

  // ------------------------------------------------------------------------
  // Descriptor queue
  // ------------------------------------------------------------------------

  logic        desc_valid;
  logic [63:0] desc_data;
  logic        take;

  esu_desc_queue u_desc_queue (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .core_ready   (core_ready),
    .scan_enable  (scan_enable),
    .node_valid   (node_valid),
    .node_desc    (node_desc),
    .node_ready_q (node_ready_q),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_pop     (take)
  );

  logic [23:0] desc_id;
  logic [23:0] desc_degree;
  logic [15:0] desc_score;
  logic        desc_empty;

  assign desc_id     = desc_data[23:0];
  assign desc_degree = desc_data[47:24];
  assign desc_score  = desc_data[63:48];
  assign desc_empty  = desc_degree == 24'd0;

  // ------------------------------------------------------------------------
  // Lane choice
  // ------------------------------------------------------------------------

  logic [9:0] committed [4];
  logic       queued_over_half [4];
  logic       choice_split;
  logic [1:0] choice_lane;

  esu_lane_choice u_lane_choice (
    .degree           (desc_degree),
    .threshold        (cfg_threshold),
    .committed        (committed),
    .queued           (lane_queued),
    .queued_over_half (queued_over_half),
    .split            (choice_split),
    .lane             (choice_lane)
  );

  // ------------------------------------------------------------------------
  // Take decision
  // ------------------------------------------------------------------------

  logic [5:0] tag_head;
  logic [6:0] tags_free;
  logic [5:0] sequence_number;
  logic       tags_available;
  logic       record_free;
  logic [2:0] tags_needed;
  logic       take_whole;

  assign tags_needed    = choice_split & ~desc_empty ? 3'd4 : 3'd1;
  assign tags_available = tags_free >= {4'd0, tags_needed};
  assign record_free    = ~asg_valid | asg_ready;

  assign take = desc_valid & ~hold_assign & tags_available & (desc_empty | record_free);

  assign take_whole = take & ~desc_empty & ~choice_split;

  // Tag ring
  // Tags are freed in the order they were taken, so a count of free entries
  // behind the head is all that is kept.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tag_head        <= 6'd0;
      tags_free       <= 7'd64;
      sequence_number <= 6'd0;
    end else begin
      if (take) begin
        tag_head        <= tag_head + {3'd0, tags_needed};
        sequence_number <= sequence_number + 6'd1;
      end
      tags_free <= tags_free - (take ? {4'd0, tags_needed} : 7'd0)
                             + (free_valid ? {4'd0, free_entries} : 7'd0);
    end
  end

  // ------------------------------------------------------------------------
  // Records
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      asg_valid      <= 1'b0;
      node_rec_valid <= 1'b0;
    end else begin
      if (take && !desc_empty) begin
        asg_valid <= 1'b1;
      end else if (asg_ready) begin
        asg_valid <= 1'b0;
      end
      node_rec_valid <= take;
    end
  end

  logic asg_clk;
  logic node_rec_clk;

  esu_clock_gate u_asg_gate (
    .clk         (clk),
    .enable      (take & ~desc_empty),
    .scan_enable (scan_enable),
    .gated_clk   (asg_clk)
  );

  esu_clock_gate u_node_rec_gate (
    .clk         (clk),
    .enable      (take),
    .scan_enable (scan_enable),
    .gated_clk   (node_rec_clk)
  );

  always_ff @(posedge asg_clk) begin
    asg_degree <= desc_degree;
    asg_score  <= desc_score;
    asg_tag    <= tag_head;
    asg_split  <= choice_split;
    asg_lane   <= choice_lane;
    asg_seq    <= sequence_number;
  end

  always_ff @(posedge node_rec_clk) begin
    node_rec_tag   <= tag_head;
    node_rec_split <= choice_split & ~desc_empty;
    node_rec_empty <= desc_empty;
    node_rec_id    <= desc_id;
  end

  // ------------------------------------------------------------------------
  // Lane counters
  // ------------------------------------------------------------------------

  // The forwarded counts come late from the router, so each sum is formed
  // from registers first and the count is added last, in the low four bits
  // with a carry into the rest.
  function automatic logic [9:0] add_forwarded(input logic [9:0] base, input logic [2:0] count);
    logic [4:0] low;
    low = {1'b0, base[3:0]} + {2'b00, count};
    return {low[4] ? base[9:4] + 6'd1 : base[9:4], low[3:0]};
  endfunction

  logic [9:0] committed_kept [4];
  logic [9:0] committed_grown [4];
  logic [9:0] queued_next [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      committed_kept[k]  = add_forwarded(committed[k] - {9'd0, credit_taken[k]}, fwd_split[k]);
      committed_grown[k] = add_forwarded(committed[k] - {9'd0, credit_taken[k]} + {6'd0, desc_degree[3:0]},
                                         fwd_split[k]);
      queued_next[k]     = add_forwarded(lane_queued[k] - {9'd0, credit_taken[k]}, fwd_count[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int k = 0; k < 4; k++) begin
        committed[k]        <= 10'd0;
        lane_queued[k]      <= 10'd0;
        queued_over_half[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        committed[k]        <= (take_whole && choice_lane == k[1:0]) ? committed_grown[k] : committed_kept[k];
        lane_queued[k]      <= queued_next[k];
        queued_over_half[k] <= queued_next[k] > 10'd256;
      end
    end
  end

`ifndef SYNTHESIS
  // Checks start once the reset has been held for four cycles, because a
  // run from an unknown state clocks random values, the reset synchronizer's
  // own included, before the reset takes effect.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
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
  always_ff @(posedge clk) begin
    if (core_rst_n && checks_armed) begin
      for (int k = 0; k < 4; k++) begin
        assert (!(credit_taken[k] && committed[k] == 10'd0 && fwd_split[k] == 3'd0 &&
                  !(take_whole && choice_lane == k[1:0])))
          else $error("esu_balancer: lane %0d committed count below zero", k);
        assert (!(credit_taken[k] && lane_queued[k] == 10'd0 && fwd_count[k] == 3'd0))
          else $error("esu_balancer: lane %0d queued count below zero", k);
        assert (fwd_split[k] <= fwd_count[k])
          else $error("esu_balancer: lane %0d split edges above forwarded edges", k);
      end
      assert (!(free_valid && tags_free + {4'd0, free_entries} > 7'd64))
        else $error("esu_balancer: more tags freed than taken");
    end
  end
`endif

endmodule
