// ==========================================================================
// esu_lane_input.sv  lane port register, scoring and staging queue
// ==========================================================================

module esu_lane_input (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [607:0] beat_data,
  input  logic [95:0]  beat_node,
  input  logic [3:0]   beat_mask,
  input  logic [15:0]  cfg_leaky_slope,
  input  logic         scan_enable,

  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [151:0] drain_edge,
  output logic         bypass_valid,
  output logic [151:0] bypass_edge,
  input  logic         bypass_take
);

  localparam int DEPTH  = 20;
  localparam int STAGED = 154;

  // ------------------------------------------------------------------------
  // Port register
  // ------------------------------------------------------------------------

  logic [607:0] port_data;
  logic [95:0]  port_node;
  logic [3:0]   port_mask;
  logic [15:0]  slope;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_mask <= 4'd0;
    end else begin
      port_mask <= beat_mask;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= beat_data;
    port_node <= beat_node;
    slope     <= cfg_leaky_slope;
  end

  // ------------------------------------------------------------------------
  // BF16 to score fixed point
  // ------------------------------------------------------------------------
  // The magnitude is returned as a ones' complement when negative, and the
  // caller adds the sign bit, so that both negations share the adder.

  function automatic logic [17:0] fixed_score(input logic [15:0] value);
    logic [7:0]  exponent;
    logic [7:0]  right_shift;
    logic [15:0] magnitude;

    exponent    = value[14:7];
    right_shift = 8'd134 - exponent;

    if (exponent == 8'd0) begin
      magnitude = 16'd0;
    end else if (exponent >= 8'd135) begin
      magnitude = 16'hffff;
    end else if (right_shift >= 8'd16) begin
      magnitude = 16'd0;
    end else begin
      magnitude = {1'b1, value[6:0], 8'd0} >> right_shift[3:0];
    end

    return value[15] ? ~{2'b00, magnitude} : {2'b00, magnitude};
  endfunction

  // ------------------------------------------------------------------------
  // Clamp and split of a staged edge
  // ------------------------------------------------------------------------
  // Staging keeps the activated score unclamped. The clamp is applied where
  // an edge leaves, which is off the multiply's path.

  function automatic logic [151:0] edge_format(input logic [STAGED-1:0] staged);
    logic signed [17:0] activated;
    logic signed [15:0] clamped;

    activated = $signed(staged[145:128]);
    if (activated > 18'sd32767) begin
      clamped = 16'sh7fff;
    end else if (activated < -18'sd32768) begin
      clamped = 16'sh8000;
    end else begin
      clamped = 16'(activated);
    end

    return {staged[153:146], clamped[7:0], clamped[15:8], staged[127:0]};
  endfunction

  // ------------------------------------------------------------------------
  // Score stage 1: add and segment flags
  // ------------------------------------------------------------------------

  logic [5:0]  slot_tag   [4];
  logic        slot_split [4];
  logic        slot_last  [4];
  logic        slot_ends  [4];
  logic [17:0] slot_score [4];
  logic [5:0]  slot_entry [4];
  logic        slot_held  [4];
  logic        slot_final [4];

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [15:0] source;
    logic [15:0] destination;

    assign source      = port_data[152*slot + 128 +: 16];
    assign destination = port_node[24*slot +: 16];

    assign slot_tag[slot]   = port_node[24*slot + 16 +: 6];
    assign slot_split[slot] = port_node[24*slot + 22];
    assign slot_last[slot]  = port_node[24*slot + 23];
    assign slot_ends[slot]  = slot_split[slot] & slot_last[slot];
    assign slot_score[slot] = fixed_score(source) + fixed_score(destination)
                            + 18'(source[15]) + 18'(destination[15]);
    assign slot_entry[slot] = slot_split[slot] ? slot_tag[slot] + 6'(slot) : slot_tag[slot];
  end

  // A split node's edge ends the lane's segment when its node's last slot is
  // seen in the same beat at or after its own slot.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_final[slot] = slot_last[slot];
      if (slot_split[slot]) begin
        for (int later = slot + 1; later < 4; later++) begin
          if (slot_ends[later] && slot_tag[later] == slot_tag[slot]) begin
            slot_final[slot] = 1'b1;
          end
        end
      end
      slot_held[slot] = slot_split[slot] & ~slot_final[slot];
    end
  end

  // Held split edge
  logic       held_valid;
  logic [5:0] held_tag;
  logic       follow_edge;
  logic       follow_end;
  logic       release_now;
  logic       hold_new;
  logic [5:0] hold_new_tag;

  always_comb begin
    follow_edge  = 1'b0;
    follow_end   = 1'b0;
    hold_new     = 1'b0;
    hold_new_tag = held_tag;
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_split[slot] && slot_tag[slot] == held_tag) begin
        if (port_mask[slot]) begin
          follow_edge = 1'b1;
        end
        if (slot_last[slot]) begin
          follow_end = 1'b1;
        end
      end
      if (port_mask[slot] && slot_held[slot]) begin
        hold_new     = 1'b1;
        hold_new_tag = slot_tag[slot];
      end
    end
  end

  assign release_now = held_valid & (follow_edge | follow_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_tag   <= 6'd0;
    end else if (hold_new) begin
      held_valid <= 1'b1;
      held_tag   <= hold_new_tag;
    end else if (release_now) begin
      held_valid <= 1'b0;
    end
  end

  // Rank of each slot among the lane's slots of the beat
  logic [1:0] rank [4];

  always_comb begin
    rank[0] = 2'd0;
    for (int slot = 1; slot < 4; slot++) begin
      rank[slot] = rank[slot - 1] + 2'(port_mask[slot - 1]);
    end
  end

  logic         score_valid    [4];
  logic [17:0]  score_sum      [4];
  logic [127:0] score_features [4];
  logic [5:0]   score_entry    [4];
  logic         score_split    [4];
  logic         score_final    [4];
  logic [1:0]   score_rank     [4];
  logic [2:0]   score_count;
  logic [1:0]   score_first;
  logic         score_newest_held;
  logic         score_release;
  logic         score_release_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        score_valid[slot] <= 1'b0;
      end
      score_count   <= 3'd0;
      score_release <= 1'b0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        score_valid[slot] <= port_mask[slot];
      end
      score_count   <= 3'(rank[3]) + 3'(port_mask[3]);
      score_release <= release_now;
    end
  end

  always_ff @(posedge clk) begin
    score_release_last <= ~follow_edge;
    score_newest_held  <= hold_new;
    score_first        <= port_mask[0] ? 2'd0 : port_mask[1] ? 2'd1 : port_mask[2] ? 2'd2 : 2'd3;
  end

  // A slot's score registers are read only while its edge is valid, so
  // each slot's clock runs only in the cycle after its mask bit.
  // Each slot's registers are declared in its own block, because an array
  // written from several processes is read as a memory by the RTL checks.
  for (genvar slot = 0; slot < 4; slot++) begin : g_score
    logic         score_clk;
    logic [17:0]  registered_sum;
    logic [127:0] registered_features;
    logic [5:0]   registered_entry;
    logic         registered_split;
    logic         registered_final;
    logic [1:0]   registered_rank;

    esu_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_mask[slot]),
      .scan_enable (scan_enable),
      .gated_clk   (score_clk)
    );

    always_ff @(posedge score_clk) begin
      registered_sum      <= slot_score[slot];
      registered_features <= port_data[152*slot +: 128];
      registered_entry    <= slot_entry[slot];
      registered_split    <= slot_split[slot];
      registered_final    <= slot_final[slot];
      registered_rank     <= rank[slot];
    end

    assign score_sum[slot]      = registered_sum;
    assign score_features[slot] = registered_features;
    assign score_entry[slot]    = registered_entry;
    assign score_split[slot]    = registered_split;
    assign score_final[slot]    = registered_final;
    assign score_rank[slot]     = registered_rank;
  end

  // ------------------------------------------------------------------------
  // Score stage 2: LeakyReLU
  // ------------------------------------------------------------------------
  // The slope changes only while no edge is scored, so its radix-4 Booth
  // digits are registered, one copy per slot, to take the recoding and its
  // fan-out out of the multiply.

  logic [8:0]  booth_one      [4];
  logic [8:0]  booth_two      [4];
  logic [8:0]  booth_negative [4];
  logic [17:0] slope_bits;

  assign slope_bits = {2'b00, slope};

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int digit = 0; digit < 9; digit++) begin
        logic [2:0] window;
        window = (digit == 0) ? {slope_bits[1:0], 1'b0} : slope_bits[2*digit - 1 +: 3];
        booth_one[slot][digit]      <= window[1] ^ window[0];
        booth_two[slot][digit]      <= (window == 3'b011) | (window == 3'b100);
        booth_negative[slot][digit] <= window[2] & ~(window[1] & window[0]);
      end
    end
  end

  logic [STAGED-1:0] scored [4];

  for (genvar slot = 0; slot < 4; slot++) begin : g_leaky
    logic [35:0]        partial [10];
    logic signed [35:0] product;
    logic signed [17:0] leaky;

    // A negative multiple is inverted before it is placed, and its +1 goes
    // into the last operand.
    always_comb begin
      partial[9] = 36'd0;
      for (int digit = 0; digit < 9; digit++) begin
        logic [18:0] multiple;
        logic [35:0] extended;
        if (booth_two[slot][digit]) begin
          multiple = {score_sum[slot], 1'b0};
        end else if (booth_one[slot][digit]) begin
          multiple = {score_sum[slot][17], score_sum[slot]};
        end else begin
          multiple = 19'd0;
        end
        extended = {{17{multiple[18]}}, multiple};
        if (booth_negative[slot][digit]) begin
          extended = ~extended;
        end
        partial[digit] = extended << (2 * digit);
        partial[9][2*digit] = booth_negative[slot][digit];
      end
    end

    always_comb begin
      product = '0;
      for (int index = 0; index < 10; index++) begin
        product = product + $signed(partial[index]);
      end
    end

    assign leaky = score_sum[slot][17] ? 18'(product >>> 16) : $signed(score_sum[slot]);

    assign scored[slot] = {score_final[slot], score_split[slot], score_entry[slot], leaky, score_features[slot]};
  end

  // ------------------------------------------------------------------------
  // Staging store
  // ------------------------------------------------------------------------
  // The store is a ring: an edge stays in the entry it was written to until
  // it drains, and head_hot selects the oldest entry for the drain. Only
  // the entries written in a cycle are clocked. The newest entry may be a
  // held split edge, which stays until a later beat releases it. A beat
  // that writes behind it always releases it.

  logic [STAGED-2:0] stage_body    [DEPTH];
  logic              stage_final   [DEPTH];
  logic [4:0]        stage_count;
  logic [DEPTH-1:0]  head_hot;
  logic [DEPTH-1:0]  tail_hot;
  logic              tail_held;
  logic              head_waits;
  logic              drain;
  logic [4:0]        stage_base;
  logic              skip;
  logic [2:0]        written_count;
  logic              slot_written  [4];
  logic [DEPTH-1:0]  slot_target   [4];
  logic [DEPTH-1:0]  entry_load;
  logic [DEPTH-1:0]  newest_hot;
  logic [STAGED-1:0] head_entry;

  function automatic logic [DEPTH-1:0] rotate_up(input logic [DEPTH-1:0] value, input logic [4:0] amount);
    logic [2*DEPTH-1:0] doubled;
    doubled = {value, value} << amount;
    return doubled[2*DEPTH-1 -: DEPTH];
  endfunction

  assign head_waits  = (stage_count == 5'd1) & tail_held & ~score_release;
  assign drain_valid = (stage_count != 5'd0) & ~head_waits;
  assign drain       = drain_valid & drain_ready;
  assign stage_base  = stage_count - 5'(drain);

  // Drain selection
  always_comb begin
    head_entry = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_entry = head_entry | ({STAGED{head_hot[entry]}} & {stage_final[entry], stage_body[entry]});
    end
  end

  always_comb begin
    drain_edge = edge_format(head_entry);
    if (score_release && stage_count == 5'd1) begin
      drain_edge[151] = score_release_last;
    end
  end

  assign bypass_valid = (score_count != 3'd0) & (stage_count == 5'd0)
                      & ~(score_count == 3'd1 & score_newest_held);
  assign bypass_edge  = edge_format(scored[score_first]);
  assign skip         = bypass_valid & bypass_take;

  // Entry select
  // A slot's entry is the tail moved on by its rank among the written
  // edges, and the bypass takes the first edge only when the store is
  // empty.
  always_comb begin
    entry_load = '0;
    for (int slot = 0; slot < 4; slot++) begin
      slot_written[slot] = score_valid[slot] & ~(skip & (score_rank[slot] == 2'd0));
      slot_target[slot]  = rotate_up(tail_hot, 5'(score_rank[slot]) - 5'(skip));
      if (slot_written[slot]) begin
        entry_load = entry_load | slot_target[slot];
      end
    end
    written_count = score_count - 3'(skip);
  end

  assign newest_hot = {tail_hot[0], tail_hot[DEPTH-1:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= 5'd0;
      head_hot    <= DEPTH'(1);
      tail_hot    <= DEPTH'(1);
      tail_held   <= 1'b0;
    end else begin
      stage_count <= stage_base + 5'(written_count);
      tail_hot    <= rotate_up(tail_hot, 5'(written_count));
      if (drain) begin
        head_hot <= rotate_up(head_hot, 5'd1);
      end
      if (written_count != 3'd0) begin
        tail_held <= score_newest_held;
      end else if (score_release || stage_base == 5'd0) begin
        tail_held <= 1'b0;
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic              entry_clk;
    logic [STAGED-2:0] entry_next;
    logic [STAGED-2:0] entry_body;
    logic              entry_final;

    esu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[entry]),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_comb begin
      entry_next = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (slot_written[slot] && slot_target[slot][entry]) begin
          entry_next = entry_next | scored[slot][STAGED-2:0];
        end
      end
    end

    always_ff @(posedge entry_clk) begin
      entry_body <= entry_next;
    end

    // The final flag of the newest entry changes when a later beat
    // releases its held split edge, so this bit keeps the free clock.
    always_ff @(posedge clk) begin
      if (entry_load[entry]) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (slot_written[slot] && slot_target[slot][entry]) begin
            entry_final <= scored[slot][STAGED-1];
          end
        end
      end else if (score_release && stage_base != 5'd0 && newest_hot[entry]) begin
        entry_final <= score_release_last;
      end
    end

    assign stage_body[entry]  = entry_body;
    assign stage_final[entry] = entry_final;
  end

`ifndef SYNTHESIS
  // Checks start once the reset has been held for four cycles, because a
  // run from an unknown state clocks random values, the reset synchronizer's
  // own included, before the reset takes effect.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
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

  // Router's staging model
  // Rebuilt from the port register, it is the router's model of the cycle
  // before. The edges in the score stage and in staging may exceed it by
  // one, a held split edge, and never by more.
  logic [4:0] staging_model;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_model <= 5'd0;
    end else begin
      staging_model <= staging_model - 5'(staging_model != 5'd0) + 5'($countones(port_mask));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (32'(score_count) + 32'(stage_count) <= 32'(staging_model) + 1)
        else $error("esu_lane_input: staging fill %0d above the router's model %0d by more than one",
                    32'(score_count) + 32'(stage_count), staging_model);
      assert (32'(stage_base) + 32'(written_count) <= DEPTH)
        else $error("esu_lane_input: staging overflow");
      assert ($onehot(head_hot) && tail_hot == rotate_up(head_hot, stage_count))
        else $error("esu_lane_input: ring pointers out of step with the fill");
      assert (!(tail_held && stage_count != 5'd0 && written_count != 3'd0 && !score_release))
        else $error("esu_lane_input: edge written behind a held split edge");
      assert (!(score_release && stage_count == 5'd0))
        else $error("esu_lane_input: release without a held edge in staging");
    end
  end
`endif

endmodule
