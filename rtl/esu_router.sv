// ==========================================================================
// esu_router.sv  slot forwarding to the four lanes
// ==========================================================================

module esu_router (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_enable = 1'b0,

  input  logic         head_valid,
  input  logic [607:0] head_data,
  input  logic [2:0]   head_slots,
  output logic         head_pop,

  input  logic         asg_valid,
  output logic         asg_ready,
  input  logic [23:0]  asg_degree,
  input  logic [15:0]  asg_score,
  input  logic [5:0]   asg_tag,
  input  logic         asg_split,
  input  logic [1:0]   asg_lane,
  input  logic [5:0]   asg_seq,

  input  logic [9:0]   lane_queued [4],

  output logic [607:0] beat_data,
  output logic [95:0]  beat_node,
  output logic [3:0]   beat_mask [4],
  output logic [2:0]   fwd_count [4],
  output logic [2:0]   fwd_split [4],

  output logic         end_valid,
  output logic [5:0]   end_tag,
  output logic [3:0]   end_mask,

  output logic         router_idle,
  output logic         seq_error,
  output logic         last_error
);

  localparam int         QUEUE_DEPTH   = 8;
  localparam logic [4:0] STAGING_LIMIT = 5'd18;

  // ------------------------------------------------------------------------
  // Assignment queue
  // ------------------------------------------------------------------------

  // Entry 0 is the oldest node with edges left. The fields that steer the
  // masks shift down as nodes complete, and queue_short holds each entry's
  // remaining count clipped to 5 (0 in an empty entry). The wide fields stay
  // in a ring of records to keep the shift select off 400 flops.
  logic        queue_valid [QUEUE_DEPTH];
  logic [2:0]  queue_short [QUEUE_DEPTH];
  logic        queue_split [QUEUE_DEPTH];
  logic [1:0]  queue_lane  [QUEUE_DEPTH];

  logic [23:0] record_degree [QUEUE_DEPTH];
  logic [15:0] record_score  [QUEUE_DEPTH];
  logic [5:0]  record_tag    [QUEUE_DEPTH];
  logic [5:0]  record_seq    [QUEUE_DEPTH];
  logic [2:0]  record_head;
  logic [2:0]  record_tail;
  logic [23:0] head_remaining;

  logic [1:0]  offset;
  logic [3:0]  head_touched;
  logic [4:0]  staging [4];
  logic [2:0]  staging_room [4];

  assign asg_ready   = ~queue_valid[QUEUE_DEPTH - 1];
  assign router_idle = ~queue_valid[0] & ~asg_valid;

  // ------------------------------------------------------------------------
  // Slot to node
  // ------------------------------------------------------------------------

  // boundary[j] is the slot position just after the last edge of node j.
  // Degrees of five or more put it past the beat.
  logic [4:0] boundary [4];
  logic [1:0] slot_node [4];
  logic       slot_assigned [4];
  logic       slot_last [4];
  logic       slot_in_beat [4];
  logic       slot_split [4];
  logic [1:0] slot_lane [4];
  logic [3:0] slot_lane_hot [4];
  logic [2:0] slot_record [4];

  always_comb begin
    boundary[0] = {3'd0, offset} + {2'd0, queue_short[0]};
    for (int j = 1; j < 4; j++) begin
      boundary[j] = boundary[j - 1] + {2'd0, queue_short[j]};
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_node[s]     = 2'd0;
      slot_last[s]     = 1'b0;
      for (int j = 0; j < 3; j++) begin
        if (5'(s) >= boundary[j]) begin
          slot_node[s] = slot_node[s] + 2'd1;
        end
      end
      for (int j = 0; j < 4; j++) begin
        if (5'(s + 1) == boundary[j]) begin
          slot_last[s] = 1'b1;
        end
      end
      slot_assigned[s] = 5'(s) < boundary[3];
      slot_in_beat[s]  = (2'(s) >= offset) && (3'(s) < head_slots);
      slot_split[s]    = queue_split[{1'b0, slot_node[s]}];
      slot_lane[s]     = slot_split[s] ? 2'(s) : queue_lane[{1'b0, slot_node[s]}];
      slot_lane_hot[s] = 4'b0001 << slot_lane[s];
      slot_record[s]   = record_head + {1'b0, slot_node[s]};
    end
  end

  // ------------------------------------------------------------------------
  // Forwarding run
  // ------------------------------------------------------------------------

  // Room per lane in this cycle, from the staging model and the queued count
  logic [2:0] lane_limit [4];
  logic [2:0] queued_room [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (lane_queued[k] <= 10'd508) begin
        queued_room[k] = 3'd4;
      end else begin
        queued_room[k] = 3'(10'd512 - lane_queued[k]);
      end
      lane_limit[k] = (staging_room[k] < queued_room[k]) ? staging_room[k] : queued_room[k];
    end
  end

  // The run is extended slot by slot and stops at the first slot that is
  // unassigned or would take its lane past its limit.
  logic [2:0] prefix_count [4];
  logic       slot_fits [4];
  logic       run_open;
  logic       slot_forward [4];

  always_comb begin
    run_open = 1'b1;
    for (int k = 0; k < 4; k++) begin
      prefix_count[k] = 3'd0;
    end
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        if (slot_in_beat[s] && slot_lane_hot[s][k]) begin
          prefix_count[k] = prefix_count[k] + 3'd1;
        end
      end
      slot_fits[s]    = prefix_count[slot_lane[s]] <= lane_limit[slot_lane[s]];
      run_open        = run_open &
                        ((2'(s) < offset) | (slot_in_beat[s] & slot_assigned[s] & slot_fits[s]));
      slot_forward[s] = run_open & slot_in_beat[s];
    end
  end

  // ------------------------------------------------------------------------
  // Lane outputs
  // ------------------------------------------------------------------------

  assign beat_data = head_data;

  // A lane looks for the last edge of its split nodes in every slot, so the
  // last flag of a slot that waits in the buffer is cleared.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      beat_node[24 * s +: 16]     = record_score[slot_record[s]];
      beat_node[24 * s + 16 +: 6] = record_tag[slot_record[s]];
      beat_node[24 * s + 22]      = slot_split[s];
      beat_node[24 * s + 23]      = slot_last[s] & slot_forward[s];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fwd_count[k] = 3'd0;
      fwd_split[k] = 3'd0;
      for (int s = 0; s < 4; s++) begin
        beat_mask[k][s] = slot_forward[s] & slot_lane_hot[s][k];
        fwd_count[k]    = fwd_count[k] + {2'd0, beat_mask[k][s]};
        fwd_split[k]    = fwd_split[k] + {2'd0, beat_mask[k][s] & slot_split[s]};
      end
    end
  end

  // ------------------------------------------------------------------------
  // Progress
  // ------------------------------------------------------------------------

  logic [2:0]  forward_total;
  logic [2:0]  end_position;
  logic [2:0]  completed;
  logic [2:0]  node_forwarded [4];
  logic [3:0]  node_touched [4];
  logic [3:0]  new_head_touched;

  always_comb begin
    forward_total = 3'd0;
    completed     = 3'd0;
    for (int j = 0; j < 4; j++) begin
      node_forwarded[j] = 3'd0;
      node_touched[j]   = 4'd0;
    end
    for (int s = 0; s < 4; s++) begin
      if (slot_forward[s]) begin
        forward_total = forward_total + 3'd1;
        completed     = completed + {2'd0, slot_last[s]};
        node_forwarded[slot_node[s]] = node_forwarded[slot_node[s]] + 3'd1;
        node_touched[slot_node[s]][s] = 1'b1;
      end
    end
    end_position = {1'b0, offset} + forward_total;
    head_pop     = head_valid & (end_position == head_slots);
  end

  // The node left at the head after this cycle is entry `completed`. Four
  // completed nodes leave entry 4 at the head, which has no edge yet.
  always_comb begin
    new_head_touched = 4'd0;
    if (completed < 3'd4) begin
      new_head_touched = node_touched[completed[1:0]];
    end
    if (completed == 3'd0) begin
      new_head_touched = new_head_touched | head_touched;
    end
  end

  // ------------------------------------------------------------------------
  // Queue update
  // ------------------------------------------------------------------------

  logic        push;
  logic [3:0]  queue_count;
  logic [3:0]  push_position;

  logic        next_valid [QUEUE_DEPTH];
  logic [2:0]  next_short [QUEUE_DEPTH];
  logic        next_split [QUEUE_DEPTH];
  logic [1:0]  next_lane  [QUEUE_DEPTH];
  logic [23:0] next_head_remaining;

  assign push = asg_valid & asg_ready;

  always_comb begin
    queue_count = 4'd0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_count = queue_count + {3'd0, queue_valid[i]};
    end
    push_position = queue_count - {1'b0, completed};
  end

  function automatic logic [2:0] clip_five(input logic [23:0] value);
    return (value > 24'd5) ? 3'd5 : value[2:0];
  endfunction

  // Remaining count of each entry that can become the head
  // Every candidate is reduced before the choice, so the subtraction runs
  // beside the count of completed nodes instead of after it.
  logic [23:0] candidate_remaining [5];
  logic [2:0]  candidate_short [5];

  always_comb begin
    candidate_remaining[0] = head_remaining - {21'd0, node_forwarded[0]};
    for (int j = 1; j < 4; j++) begin
      candidate_remaining[j] = record_degree[record_head + 3'(j)] - {21'd0, node_forwarded[j]};
    end
    candidate_remaining[4] = record_degree[record_head + 3'd4];
    for (int j = 0; j < 5; j++) begin
      candidate_short[j] = clip_five(candidate_remaining[j]);
    end
  end

  // Shift out completed nodes
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      next_valid[i] = 1'b0;
      next_short[i] = 3'd0;
      next_split[i] = queue_split[i];
      next_lane[i]  = queue_lane[i];
      for (int c = 0; c <= 4; c++) begin
        if (completed == 3'(c) && i + c < QUEUE_DEPTH) begin
          next_valid[i] = queue_valid[i + c];
          next_short[i] = queue_short[i + c];
          next_split[i] = queue_split[i + c];
          next_lane[i]  = queue_lane[i + c];
        end
      end
    end

    // Head keeps its remaining count
    next_head_remaining = head_remaining;
    for (int c = 0; c <= 4; c++) begin
      if (completed == 3'(c) && queue_valid[c]) begin
        next_head_remaining = candidate_remaining[c];
        next_short[0]       = candidate_short[c];
      end
    end

    // New record
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push && push_position == 4'(i)) begin
        next_valid[i] = 1'b1;
        next_short[i] = clip_five(asg_degree);
        next_split[i] = asg_split;
        next_lane[i]  = asg_lane;
      end
    end
    if (push && push_position == 4'd0) begin
      next_head_remaining = asg_degree;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      record_head <= 3'd0;
      record_tail <= 3'd0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_valid[i] <= 1'b0;
        queue_short[i] <= 3'd0;
        queue_split[i] <= 1'b0;
        queue_lane[i]  <= 2'd0;
      end
    end else begin
      record_head <= record_head + completed;
      record_tail <= record_tail + {2'd0, push};
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_valid[i] <= next_valid[i];
        queue_short[i] <= next_short[i];
        queue_split[i] <= next_split[i];
        queue_lane[i]  <= next_lane[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    head_remaining <= next_head_remaining;
  end

  // Record ring
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_record
    logic        record_clk;
    logic [23:0] degree;
    logic [15:0] score;
    logic [5:0]  tag;
    logic [5:0]  seq;

    esu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && record_tail == 3'(i)),
      .scan_enable (scan_enable),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      degree <= asg_degree;
      score  <= asg_score;
      tag    <= asg_tag;
      seq    <= asg_seq;
    end

    assign record_degree[i] = degree;
    assign record_score[i]  = score;
    assign record_tag[i]    = tag;
    assign record_seq[i]    = seq;
  end

  // ------------------------------------------------------------------------
  // Beat position and split node lanes
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      offset       <= 2'd0;
      head_touched <= 4'd0;
    end else begin
      offset       <= head_pop ? 2'd0 : end_position[1:0];
      head_touched <= new_head_touched;
    end
  end

  // ------------------------------------------------------------------------
  // Staging model
  // ------------------------------------------------------------------------

  // staging_room is the room left below the limit after next cycle's drain,
  // clipped to the four edges a beat can bring.
  logic [4:0] staging_next [4];
  logic [4:0] staging_after_drain [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      staging_next[k]        = staging[k] - {4'd0, staging[k] != 5'd0} + {2'd0, fwd_count[k]};
      staging_after_drain[k] = staging_next[k] - {4'd0, staging_next[k] != 5'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int k = 0; k < 4; k++) begin
        staging[k]      <= 5'd0;
        staging_room[k] <= 3'd4;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        staging[k] <= staging_next[k];
        if (staging_after_drain[k] <= STAGING_LIMIT - 5'd4) begin
          staging_room[k] <= 3'd4;
        end else begin
          staging_room[k] <= 3'(STAGING_LIMIT - staging_after_drain[k]);
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // End records and checks
  // ------------------------------------------------------------------------

  logic seq_mismatch;
  logic last_mismatch;

  always_comb begin
    seq_mismatch  = 1'b0;
    last_mismatch = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (slot_forward[s]) begin
        if (head_data[152 * s + 146 +: 6] != record_seq[slot_record[s]]) begin
          seq_mismatch = 1'b1;
        end
        if (head_data[152 * s + 145] != slot_last[s]) begin
          last_mismatch = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      end_valid  <= 1'b0;
      seq_error  <= 1'b0;
      last_error <= 1'b0;
    end else begin
      end_valid  <= queue_split[0] & (completed != 3'd0);
      seq_error  <= seq_mismatch;
      last_error <= last_mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_split[0] && completed != 3'd0) begin
      end_tag  <= record_tag[record_head];
      end_mask <= head_touched | node_touched[0];
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      for (int s = 1; s < 4; s++) begin
        assert (!(slot_forward[s] && slot_last[s] && slot_split[s] && slot_node[s] != 2'd0))
          else $error("esu_router: split node opened and closed in one beat");
      end
      for (int k = 0; k < 4; k++) begin
        assert (staging_next[k] <= STAGING_LIMIT)
          else $error("esu_router: lane %0d staging model above its limit", k);
        assert (lane_queued[k] + {7'd0, fwd_count[k]} <= 10'd512)
          else $error("esu_router: lane %0d queued count above 512", k);
      end
      assert (!(push && push_position > 4'(QUEUE_DEPTH - 1)))
        else $error("esu_router: assignment queue overflow");
    end
  end
`endif

endmodule
