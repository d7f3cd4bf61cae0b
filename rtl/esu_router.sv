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
  localparam int         END_WIDTH     = 28;
  localparam logic [4:0] STAGING_LIMIT = 5'd18;

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  // Assigned nodes sit in a ring of records from record_head. Each record
  // holds the slot position just after its node's last edge, counted from
  // slot 0 of the head beat, so a node's slots are found by comparing
  // positions and no chain of remaining counts is summed.
  logic [2:0]           record_head;
  logic [2:0]           record_tail;
  logic [3:0]           record_count;
  logic [END_WIDTH:0]   record_end [QUEUE_DEPTH];
  logic [END_WIDTH:0]   tail_stored;

  logic [15:0]          record_score [QUEUE_DEPTH];
  logic [5:0]           record_tag   [QUEUE_DEPTH];
  logic [5:0]           record_seq   [QUEUE_DEPTH];
  logic                 record_split [QUEUE_DEPTH];
  logic [1:0]           record_lane  [QUEUE_DEPTH];

  // Slot map of the head beat, built in the cycle before. A slot's node
  // follows from its stream position and does not change while the beat
  // waits, so only a pop or a new record rewrites the map.
  logic                 map_assigned [4];
  logic                 map_last     [4];
  logic                 map_split    [4];
  logic [3:0]           map_lane     [4];
  logic [2:0]           map_record   [4];
  logic [15:0]          map_score    [4];
  logic [5:0]           map_tag      [4];
  logic                 pending      [4];
  logic [3:0]           head_touched;

  // Slot readiness, also built in the cycle before. ready_plain holds when
  // the lanes took no credit in the last cycle. A credit adds one edge of
  // queued room, and ready_credit names the lane whose credit would make
  // the slot fit. The parity of the queued count shows which case holds.
  logic                 ready_plain  [4];
  logic [3:0]           ready_credit [4];
  logic                 queued_parity [4];
  logic [4:0]           staging [4];

  logic                 push;

  assign push        = asg_valid & asg_ready;
  assign asg_ready   = ~record_count[3];
  assign router_idle = (record_count == 4'd0) & ~asg_valid;

  // ------------------------------------------------------------------------
  // Forwarding run
  // ------------------------------------------------------------------------

  logic [3:0] credit_seen;
  logic       slot_ready [4];
  logic       slot_in_beat [4];
  logic       slot_forward [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      credit_seen[k] = lane_queued[k][0] ^ queued_parity[k];
    end
    for (int s = 0; s < 4; s++) begin
      slot_ready[s]   = ready_plain[s] | |(ready_credit[s] & credit_seen);
      slot_in_beat[s] = pending[s] & (3'(s) < head_slots);
    end
    slot_forward[0] = slot_in_beat[0] & slot_ready[0];
    slot_forward[1] = slot_in_beat[1] & slot_ready[0] & slot_ready[1];
    slot_forward[2] = slot_in_beat[2] & slot_ready[0] & slot_ready[1] & slot_ready[2];
    slot_forward[3] = slot_in_beat[3] & slot_ready[0] & slot_ready[1] & slot_ready[2] & slot_ready[3];
  end

  // ------------------------------------------------------------------------
  // Lane outputs
  // ------------------------------------------------------------------------

  assign beat_data = head_data;

  // A lane looks for the last edge of its split nodes in every slot, so the
  // last flag of a slot that waits in the buffer is cleared.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      beat_node[24 * s +: 16]     = map_score[s];
      beat_node[24 * s + 16 +: 6] = map_tag[s];
      beat_node[24 * s + 22]      = map_split[s];
      beat_node[24 * s + 23]      = map_last[s] & slot_forward[s];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fwd_count[k] = 3'd0;
      fwd_split[k] = 3'd0;
      for (int s = 0; s < 4; s++) begin
        beat_mask[k][s] = slot_forward[s] & map_lane[s][k];
        fwd_count[k]    = fwd_count[k] + {2'd0, beat_mask[k][s]};
        fwd_split[k]    = fwd_split[k] + {2'd0, beat_mask[k][s] & map_split[s]};
      end
    end
  end

  // ------------------------------------------------------------------------
  // Progress
  // ------------------------------------------------------------------------

  // slot_node counts the nodes that end between the first pending slot and
  // the slot, so 0 is the head node.
  logic [1:0] slot_node [4];
  logic [2:0] completed;
  logic [3:0] node_touched [4];
  logic [3:0] new_head_touched;
  logic       beat_left;

  always_comb begin
    slot_node[0] = 2'd0;
    for (int s = 1; s < 4; s++) begin
      slot_node[s] = slot_node[s - 1] + {1'b0, pending[s - 1] & map_last[s - 1]};
    end

    completed = 3'd0;
    beat_left = 1'b0;
    for (int j = 0; j < 4; j++) begin
      node_touched[j] = 4'd0;
    end
    for (int s = 0; s < 4; s++) begin
      completed = completed + {2'd0, slot_forward[s] & map_last[s]};
      beat_left = beat_left | (slot_in_beat[s] & ~slot_forward[s]);
      if (slot_forward[s]) begin
        node_touched[slot_node[s]][s] = 1'b1;
      end
    end
    head_pop = head_valid & ~beat_left;
  end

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
  // Record ring
  // ------------------------------------------------------------------------

  // A pop moves every end position down by the beat's slot count. An end
  // is kept as a high part, a low nibble and a borrow still owed by the
  // high part, so the late slot count only meets the nibble and the high
  // part pays the borrow from registers at the next pop. The ends load on
  // a pop or a push only, so the pop reaches their clock gates and not
  // their data.
  localparam int STORED_WIDTH = END_WIDTH + 1;

  function automatic logic [END_WIDTH-1:0] settled(input logic [STORED_WIDTH-1:0] stored);
    return {stored[END_WIDTH-1:4] - {{(END_WIDTH-5){1'b0}}, stored[END_WIDTH]}, stored[3:0]};
  endfunction

  function automatic logic [STORED_WIDTH-1:0] moved(input logic [STORED_WIDTH-1:0] stored,
                                                    input logic [2:0] slots);
    logic [4:0] low;
    low = {1'b0, stored[3:0]} - {2'b00, slots};
    return {low[4], stored[END_WIDTH-1:4] - {{(END_WIDTH-5){1'b0}}, stored[END_WIDTH]}, low[3:0]};
  endfunction

  // True when the position is at or below k, for k up to 15
  function automatic logic at_or_below(input logic [STORED_WIDTH-1:0] stored, input logic [3:0] k);
    logic high_zero;
    high_zero = stored[END_WIDTH] ? (stored[END_WIDTH-1:4] == 24'd1) : (stored[END_WIDTH-1:4] == 24'd0);
    return high_zero & (stored[3:0] <= k);
  endfunction

  logic [END_WIDTH-1:0]    tail_end;
  logic [END_WIDTH-1:0]    pushed_end;
  logic [STORED_WIDTH-1:0] pushed_stored;
  logic                    record_live [QUEUE_DEPTH];

  assign tail_end      = settled(tail_stored);
  assign pushed_end    = tail_stored[END_WIDTH-1:0] + END_WIDTH'(asg_degree) -
                         {{(END_WIDTH-5){1'b0}}, tail_stored[END_WIDTH], 4'd0};
  assign pushed_stored = head_pop ? moved({1'b0, pushed_end}, head_slots) : {1'b0, pushed_end};

  // Live and head flags per record are kept in registers, so the map
  // logic does not decode the ring pointers.
  logic record_first [QUEUE_DEPTH];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      record_head  <= 3'd0;
      record_tail  <= 3'd0;
      record_count <= 4'd0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        record_live[i]  <= 1'b0;
        record_first[i] <= i == 0;
      end
    end else begin
      record_head  <= record_head + completed;
      record_tail  <= record_tail + {2'd0, push};
      record_count <= record_count + {3'd0, push} - {1'b0, completed};
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        record_live[i]  <= (push && record_tail == 3'(i)) ||
                           (record_live[i] && {1'b0, 3'(i) - record_head} >= {1'b0, completed});
        record_first[i] <= 3'(i) == record_head + completed;
      end
    end
  end

  logic tail_clk;

  esu_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (head_pop | push | ~core_rst_n),
    .scan_enable (scan_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (!core_rst_n) begin
      tail_stored <= '0;
    end else begin
      tail_stored <= push ? pushed_stored : moved(tail_stored, head_slots);
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_record
    logic                 write;
    logic                 record_clk;
    logic                 end_clk;
    logic [END_WIDTH:0]   position;
    logic [15:0]          score;
    logic [5:0]           tag;
    logic [5:0]           seq;
    logic                 split;
    logic [1:0]           lane;

    assign write = push && record_tail == 3'(i);

    esu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .scan_enable (scan_enable),
      .gated_clk   (record_clk)
    );

    esu_clock_gate u_end_gate (
      .clk         (clk),
      .enable      (head_pop | write),
      .scan_enable (scan_enable),
      .gated_clk   (end_clk)
    );

    always_ff @(posedge record_clk) begin
      score <= asg_score;
      tag   <= asg_tag;
      seq   <= asg_seq;
      split <= asg_split;
      lane  <= asg_lane;
    end

    always_ff @(posedge end_clk) begin
      position <= write ? pushed_stored : moved(position, head_slots);
    end

    assign record_end[i]   = position;
    assign record_score[i] = score;
    assign record_tag[i]   = tag;
    assign record_seq[i]   = seq;
    assign record_split[i] = split;
    assign record_lane[i]  = lane;
  end

  // ------------------------------------------------------------------------
  // Next slot map
  // ------------------------------------------------------------------------

  // After a pop the next beat starts at position head_slots of this one,
  // and every slot of this beat has been forwarded, so the next map is
  // positions head_slots to head_slots + 3 of a map built from registers.
  // Without a pop the map stays, and only slots from tail_end on can take
  // the record pushed in this cycle.
  logic [8:0] end_within [QUEUE_DEPTH];
  logic [7:0] tail_at;
  logic [7:0] degree_above;
  logic [7:0] degree_equal;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      for (int k = 0; k <= 8; k++) begin
        end_within[i][k] = at_or_below(record_end[i], 4'(k));
      end
    end
    for (int k = 0; k < 8; k++) begin
      tail_at[k]      = at_or_below(tail_stored, 4'(k)) & (tail_stored[3:0] == 4'(k));
      degree_above[k] = asg_degree > 24'(k);
      degree_equal[k] = asg_degree == 24'(k + 1);
    end
  end

  // The pushed node covers a slot m positions past tail_end when its
  // degree is above m.
  function automatic logic [1:0] pushed_slot(input logic [7:0] tail_from, input int s,
                                             input logic [7:0] above, input logic [7:0] equal);
    logic covers;
    logic ends;
    covers = 1'b0;
    ends   = 1'b0;
    for (int m = 0; m <= s; m++) begin
      covers = covers | (tail_from[s - m] & above[m]);
      ends   = ends   | (tail_from[s - m] & equal[m]);
    end
    return {ends, covers};
  endfunction

  logic       at_assigned   [8];
  logic       at_last       [8];
  logic       at_split      [8];
  logic [3:0] at_whole_lane [8];
  logic [2:0] at_record     [8];
  logic       at_pushed     [8];
  logic       pop_assigned  [4];
  logic       pop_last      [4];
  logic       pop_split     [4];
  logic [3:0] pop_lane      [4];
  logic [2:0] pop_record    [4];
  logic       stay_assigned [4];
  logic       stay_last     [4];
  logic       stay_split    [4];
  logic [3:0] stay_lane     [4];
  logic [2:0] stay_record   [4];
  logic       pop_pushed    [4];
  logic       stay_pushed   [4];

  always_comb begin
    logic       covered;
    logic [1:0] pushed;
    logic [3:0] lane_hot;

    // Positions 0 to 7 of this beat and the next
    for (int p = 0; p < 8; p++) begin
      at_assigned[p]   = 1'b0;
      at_last[p]       = 1'b0;
      at_split[p]      = 1'b0;
      at_whole_lane[p] = 4'd0;
      at_record[p]     = 3'd0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        covered = record_live[i] & ~end_within[i][p] &
                  (record_first[i] | end_within[(i + QUEUE_DEPTH - 1) % QUEUE_DEPTH][p]);
        at_assigned[p]   = at_assigned[p]   | covered;
        at_last[p]       = at_last[p]       | (covered & end_within[i][p + 1]);
        at_split[p]      = at_split[p]      | (covered & record_split[i]);
        at_whole_lane[p] = at_whole_lane[p] | ({4{covered & ~record_split[i]}} & 4'(1 << record_lane[i]));
        at_record[p]     = at_record[p]     | ({3{covered}} & 3'(i));
      end
      pushed = pushed_slot(tail_at, p, degree_above, degree_equal) & {2{push}};
      at_assigned[p]   = at_assigned[p]   | pushed[0];
      at_last[p]       = at_last[p]       | pushed[1];
      at_split[p]      = at_split[p]      | (pushed[0] & asg_split);
      at_whole_lane[p] = at_whole_lane[p] | ({4{pushed[0] & ~asg_split}} & 4'(1 << asg_lane));
      at_record[p]     = at_record[p]     | ({3{pushed[0]}} & record_tail);
      at_pushed[p]     = pushed[0];
    end

    // Next beat after a pop
    // The slot count only selects among positions worked out beforehand.
    for (int s = 0; s < 4; s++) begin
      pop_assigned[s] = at_assigned[3'(s) + head_slots];
      pop_last[s]     = at_last[3'(s) + head_slots];
      pop_split[s]    = at_split[3'(s) + head_slots];
      pop_lane[s]     = pop_split[s] ? 4'(1 << s) : at_whole_lane[3'(s) + head_slots];
      pop_record[s]   = at_record[3'(s) + head_slots];
      pop_pushed[s]   = at_pushed[3'(s) + head_slots];
    end

    // Same beat
    for (int s = 0; s < 4; s++) begin
      pushed   = pushed_slot(tail_at, s, degree_above, degree_equal) & {2{push}};
      lane_hot = asg_split ? 4'(1 << s) : 4'(1 << asg_lane);
      stay_pushed[s] = ~map_assigned[s] & pushed[0];
      if (map_assigned[s] || !pushed[0]) begin
        stay_assigned[s] = map_assigned[s];
        stay_last[s]     = map_last[s];
        stay_split[s]    = map_split[s];
        stay_lane[s]     = map_lane[s];
        stay_record[s]   = map_record[s];
      end else begin
        stay_assigned[s] = 1'b1;
        stay_last[s]     = pushed[1];
        stay_split[s]    = asg_split;
        stay_lane[s]     = lane_hot;
        stay_record[s]   = record_tail;
      end
    end
  end

  logic       next_assigned [4];
  logic [3:0] next_lane     [4];
  logic       next_pending  [4];
  logic [2:0] next_record   [4];
  logic       next_pushed   [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      next_record[s]   = head_pop ? pop_record[s] : stay_record[s];
      next_pushed[s]   = head_pop ? pop_pushed[s] : stay_pushed[s];
      next_assigned[s] = head_pop ? pop_assigned[s] : stay_assigned[s];
      next_lane[s]     = head_pop ? pop_lane[s]     : stay_lane[s];
      next_pending[s]  = head_pop | (pending[s] & ~slot_forward[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int s = 0; s < 4; s++) begin
        map_assigned[s] <= 1'b0;
        map_last[s]     <= 1'b0;
        map_split[s]    <= 1'b0;
        map_lane[s]     <= 4'd0;
        map_record[s]   <= 3'd0;
        pending[s]      <= 1'b1;
      end
      head_touched <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        map_assigned[s] <= next_assigned[s];
        map_last[s]     <= head_pop ? pop_last[s]   : stay_last[s];
        map_split[s]    <= head_pop ? pop_split[s]  : stay_split[s];
        map_lane[s]     <= next_lane[s];
        map_record[s]   <= next_record[s];
        pending[s]      <= next_pending[s];
      end
      head_touched <= new_head_touched;
    end
  end

  // A record pushed in this cycle is not in the ring yet
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      map_score[s] <= next_pushed[s] ? asg_score : record_score[next_record[s]];
      map_tag[s]   <= next_pushed[s] ? asg_tag   : record_tag[next_record[s]];
    end
  end

  // ------------------------------------------------------------------------
  // Lane room
  // ------------------------------------------------------------------------

  // Room is worked out for every count a lane can be sent in this cycle.
  // The next queued count is lane_queued plus that count, less the credit
  // that the lane may take in this cycle.
  logic [4:0] staging_kept    [4];
  logic [4:0] staging_next    [4];
  logic [4:0] staging_grown   [4][5];
  logic [4:0] staging_drained [4][5];
  logic [8:0] queued_within   [4];
  logic [4:1] room_plain      [4][5];
  logic [4:1] room_credit     [4][5];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      staging_kept[k] = staging[k] - {4'd0, staging[k] != 5'd0};
      for (int m = 0; m <= 8; m++) begin
        queued_within[k][m] = lane_queued[k] <= 10'(512 - m);
      end
      for (int f = 0; f <= 4; f++) begin
        staging_grown[k][f]   = staging_kept[k] + 5'(f);
        staging_drained[k][f] = staging_grown[k][f] - {4'd0, staging_grown[k][f] != 5'd0};
      end

      staging_next[k] = staging_kept[k];
      for (int f = 0; f <= 4; f++) begin
        if (fwd_count[k] == 3'(f)) begin
          staging_next[k] = staging_grown[k][f];
        end
        for (int n = 1; n <= 4; n++) begin
          room_plain[k][f][n]  = (staging_drained[k][f] <= STAGING_LIMIT - 5'(n)) & queued_within[k][n + f];
          room_credit[k][f][n] = (staging_drained[k][f] <= STAGING_LIMIT - 5'(n)) & queued_within[k][n + f - 1];
        end
      end
    end
  end

  // Next readiness per slot
  // The run of this cycle ends at one of five slot positions. Readiness is
  // worked out for each end from registers, and the run only picks one. A
  // pending slot needs room for itself and every earlier pending slot of
  // its lane.
  logic       run_end [5];
  logic       ready_plain_at  [5][4];
  logic [3:0] ready_credit_at [5][4];
  logic       next_ready_plain  [4];
  logic [3:0] next_ready_credit [4];

  always_comb begin
    logic       behind [4];
    logic       popped;
    logic       later_pending [4];
    logic       later_assigned [4];
    logic [3:0] later_lane [4];
    logic [2:0] sent [4];
    logic [2:0] need;
    logic       room_now;
    logic [3:0] room_added;
    logic       case_plain  [2][4];
    logic [3:0] case_credit [2][4];

    for (int s = 0; s < 4; s++) begin
      behind[s] = ~pending[s] | slot_forward[s];
    end
    run_end[0] = ~behind[0];
    run_end[1] = behind[0] & ~behind[1];
    run_end[2] = behind[0] & behind[1] & ~behind[2];
    run_end[3] = behind[0] & behind[1] & behind[2] & ~behind[3];
    run_end[4] = behind[0] & behind[1] & behind[2] & behind[3];

    // A run that pops ends at head_slots, so the map after a pop is taken
    // at positions e to e + 3 and the slot count only picks the case.
    for (int e = 0; e <= 4; e++) begin
      popped = head_valid & (head_slots == 3'(e));
      for (int k = 0; k < 4; k++) begin
        sent[k] = 3'd0;
        for (int s = 0; s < e; s++) begin
          sent[k] = sent[k] + {2'd0, pending[s] & map_lane[s][k]};
        end
      end
      for (int v = 0; v < 2; v++) begin
        for (int s = 0; s < 4; s++) begin
          if (v == 0) begin
            later_pending[s]  = pending[s] & (s >= e);
            later_assigned[s] = stay_assigned[s];
            later_lane[s]     = stay_lane[s];
          end else begin
            later_pending[s]  = 1'b1;
            later_assigned[s] = at_assigned[e + s];
            later_lane[s]     = at_split[e + s] ? 4'(1 << s) : at_whole_lane[e + s];
          end
        end
        for (int t = 0; t < 4; t++) begin
          need = 3'd1;
          for (int u = 0; u < t; u++) begin
            need = need + {2'd0, later_pending[u] & (later_lane[u] == later_lane[t])};
          end
          room_now   = 1'b0;
          room_added = 4'd0;
          for (int k = 0; k < 4; k++) begin
            room_now      = room_now | (later_lane[t][k] & room_plain[k][sent[k]][need]);
            room_added[k] = later_lane[t][k] & room_credit[k][sent[k]][need];
          end
          case_plain[v][t]  = ~later_pending[t] | (later_assigned[t] & room_now);
          case_credit[v][t] = {4{later_pending[t] & later_assigned[t] & ~room_now}} & room_added;
        end
      end
      for (int t = 0; t < 4; t++) begin
        ready_plain_at[e][t]  = popped ? case_plain[1][t]  : case_plain[0][t];
        ready_credit_at[e][t] = popped ? case_credit[1][t] : case_credit[0][t];
      end
    end

    for (int t = 0; t < 4; t++) begin
      next_ready_plain[t]  = 1'b0;
      next_ready_credit[t] = 4'd0;
      for (int e = 0; e <= 4; e++) begin
        next_ready_plain[t]  = next_ready_plain[t]  | (run_end[e] & ready_plain_at[e][t]);
        next_ready_credit[t] = next_ready_credit[t] | ({4{run_end[e]}} & ready_credit_at[e][t]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int k = 0; k < 4; k++) begin
        staging[k]       <= 5'd0;
        queued_parity[k] <= 1'b0;
      end
      for (int s = 0; s < 4; s++) begin
        ready_plain[s]  <= 1'b0;
        ready_credit[s] <= 4'd0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        staging[k]       <= staging_next[k];
        queued_parity[k] <= lane_queued[k][0] ^ fwd_count[k][0];
      end
      for (int s = 0; s < 4; s++) begin
        ready_plain[s]  <= next_ready_plain[s];
        ready_credit[s] <= next_ready_credit[s];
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
        if (head_data[152 * s + 146 +: 6] != record_seq[map_record[s]]) begin
          seq_mismatch = 1'b1;
        end
        if (head_data[152 * s + 145] != map_last[s]) begin
          last_mismatch = 1'b1;
        end
      end
    end
  end

  logic head_split;
  logic head_ends;

  assign head_split = record_split[record_head];
  assign head_ends  = head_split & (completed != 3'd0);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      end_valid  <= 1'b0;
      seq_error  <= 1'b0;
      last_error <= 1'b0;
    end else begin
      end_valid  <= head_ends;
      seq_error  <= seq_mismatch;
      last_error <= last_mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (head_ends) begin
      end_tag  <= record_tag[record_head];
      end_mask <= head_touched | node_touched[0];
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
  // Readiness as the limits define it, from the counters themselves
  logic [2:0] check_room [4];
  logic       check_ready [4];

  always_comb begin
    logic [2:0] taken [4];
    for (int k = 0; k < 4; k++) begin
      check_room[k] = 3'd0;
      taken[k]      = 3'd0;
      for (int n = 1; n <= 4; n++) begin
        if (staging_kept[k] <= STAGING_LIMIT - 5'(n) && lane_queued[k] <= 10'(512 - n)) begin
          check_room[k] = 3'(n);
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      check_ready[s] = 1'b1;
      if (pending[s]) begin
        for (int k = 0; k < 4; k++) begin
          if (map_lane[s][k]) begin
            taken[k] = taken[k] + 3'd1;
            check_ready[s] = map_assigned[s] && taken[k] <= check_room[k];
          end
        end
        if (!map_assigned[s]) begin
          check_ready[s] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && checks_armed) begin
      for (int s = 0; s < 4; s++) begin
        assert (slot_ready[s] == check_ready[s])
          else $error("esu_router: slot %0d ready %b, counters give %b", s, slot_ready[s], check_ready[s]);
      end
      for (int s = 1; s < 4; s++) begin
        assert (!(slot_forward[s] && map_last[s] && map_split[s] && slot_node[s] != 2'd0))
          else $error("esu_router: split node opened and closed in one beat");
      end
      for (int k = 0; k < 4; k++) begin
        assert (staging_next[k] <= STAGING_LIMIT)
          else $error("esu_router: lane %0d staging model above its limit", k);
        assert (lane_queued[k] + {7'd0, fwd_count[k]} <= 10'd512)
          else $error("esu_router: lane %0d queued count above 512", k);
      end
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        assert (record_live[i] == ({1'b0, 3'(i) - record_head} < record_count))
          else $error("esu_router: record %0d live flag disagrees with the ring pointers", i);
      end
      assert (!(push && record_count == 4'(QUEUE_DEPTH)))
        else $error("esu_router: assignment queue overflow");
      assert (record_count != 4'd0 ||
              tail_end == END_WIDTH'(4 - $countones({pending[0], pending[1], pending[2], pending[3]})))
        else $error("esu_router: empty queue with assigned slots ahead");
    end
  end
`endif

endmodule
