// ==========================================================================
// esu_merge.sv  partial intake, segment store and in-order release
// ==========================================================================

module esu_merge (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_enable = 1'b0,

  input  logic         part_valid [4],
  output logic         part_ready [4],
  input  logic [5:0]   part_tag [4],
  input  logic         part_split [4],
  input  logic [295:0] part_data [4],

  input  logic         node_rec_valid,
  input  logic [5:0]   node_rec_tag,
  input  logic         node_rec_split,
  input  logic         node_rec_empty,
  input  logic [23:0]  node_rec_id,

  input  logic         end_valid,
  input  logic [5:0]   end_tag,
  input  logic [3:0]   end_mask,

  output logic         norm_valid,
  input  logic         norm_ready,
  output logic [23:0]  norm_id,
  output logic         norm_empty,
  output logic [2:0]   norm_entries,
  output logic [287:0] norm_sum,

  input  logic         free_valid,
  input  logic [2:0]   free_entries
);

  // ========================================================================
  // Intake registers
  // ========================================================================

  logic         offered [4];
  logic         loading [4];
  logic         intake_kept [4];
  logic         intake_full [4];
  logic         intake_valid [4];
  logic         intake_claimed [4];
  logic [5:0]   intake_tag [4];
  logic         intake_split [4];
  logic [295:0] intake_data [4];
  logic         intake_consumed [4];
  logic         intake_release [4];

  logic         consume_waiting [4];
  logic         consume_late [4];
  logic         stall_predicted;
  logic         write_win [4];
  logic         write_grant;
  logic [1:0]   write_lane;

  // Intake state
  // part_valid arrives late from the far lanes, so it only goes into a
  // register. An intake bank therefore loads in every cycle in which it is
  // ready, offered or not, and holds a partial from the next cycle on if
  // the lane offered one. An intake written to the store in this cycle
  // counts as empty already.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      intake_full[k]  = intake_kept[k] | (offered[k] & loading[k]);
      intake_valid[k] = intake_full[k] & ~write_win[k];
    end
  end

  // The offer register has no reset, to keep the reset gate off the late
  // input. It only counts together with registers that reset low.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      offered[k] <= part_valid[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int k = 0; k < 4; k++) begin
        loading[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        loading[k] <= part_ready[k];
      end
    end
  end

  // part_ready is a few gates after registers and never waits for
  // result_ready, because it crosses the top to the far lanes. The intake
  // of a segment in the select stage is freed unless the engine stalled in
  // the last cycle with its output full. If the engine stalls after all,
  // the select stage works from its held copy of the word. If it moves
  // instead, the intake is freed one cycle late.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      intake_consumed[k] = consume_waiting[k] & (consume_late[k] | ~stall_predicted);
      part_ready[k]      = ~intake_valid[k] | intake_consumed[k];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_intake
    logic         intake_clk;
    logic [5:0]   tag;
    logic         split;
    logic [295:0] data;

    esu_clock_gate u_gate (
      .clk         (clk),
      .enable      (part_ready[k]),
      .scan_enable (scan_enable),
      .gated_clk   (intake_clk)
    );

    always_ff @(posedge intake_clk) begin
      tag   <= part_tag[k];
      split <= part_split[k];
      data  <= part_data[k];
    end

    assign intake_tag[k]   = tag;
    assign intake_split[k] = split;
    assign intake_data[k]  = data;
  end

  // ========================================================================
  // Entry table
  // ========================================================================

  logic [63:0]  entry_open;
  logic [63:0]  entry_split;
  logic [63:0]  entry_empty;
  logic [23:0]  entry_id [64];
  logic [63:0]  entry_ended;
  logic [3:0]   entry_lanes [64];
  logic [63:0]  entry_stored;
  logic [7:0]   entry_max [64];
  logic [5:0]   free_pointer;

  // Intake written in this cycle
  logic [5:0]   write_tag;
  logic [7:0]   write_max;
  logic [287:0] intake_word;

  assign write_tag   = intake_tag[write_lane];
  assign write_max   = intake_data[write_lane][7:0];
  assign intake_word = intake_data[write_lane][295:8];

  // ========================================================================
  // Head node
  // ========================================================================

  logic [5:0]   head;
  logic         head_open;
  logic         head_split;
  logic         head_empty;
  logic         head_ended;
  logic [3:0]   head_lanes;
  logic [23:0]  head_id;
  logic [5:0]   slot_entry [4];
  logic         whole_held [4];
  logic         split_held [4];
  logic         slot_stored [4];
  logic         whole_match [4];
  logic         split_match [4];
  logic         slot_present [4];
  logic [7:0]   slot_max [4];
  logic         whole_present;
  logic [1:0]   whole_lane;
  logic         head_whole_ready;
  logic         head_split_ready;
  logic         head_ready;

  assign head_open  = entry_open[head];
  assign head_split = entry_split[head];
  assign head_empty = entry_empty[head];
  assign head_ended = entry_ended[head];
  assign head_lanes = entry_lanes[head];
  assign head_id    = entry_id[head];

  // Segment locations
  // A split partial can carry entry head + k only if its node starts at the
  // head, and a whole partial only the head itself, so each intake is
  // compared with one entry. An intake written to the store in this cycle
  // is marked stored in the table only at its end, so its entry counts as
  // stored here. The head is ready whichever of the two holds the segment.
  assign head = slot_entry[0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      whole_held[k]   = intake_full[k] & ~intake_claimed[k] & ~intake_split[k]
                      & (intake_tag[k] == head);
      split_held[k]   = intake_full[k] & ~intake_claimed[k] & intake_split[k]
                      & (intake_tag[k] == slot_entry[k]);
      whole_match[k]  = whole_held[k] & ~write_win[k];
      split_match[k]  = split_held[k] & ~write_win[k];
      slot_present[k] = ~head_lanes[k] | entry_stored[slot_entry[k]] | split_held[k];
      slot_max[k]     = split_held[k] ? intake_data[k][7:0] : entry_max[slot_entry[k]];
    end
  end

  always_comb begin
    slot_stored[0] = entry_stored[head] | (split_held[0] & write_win[0]);
    for (int k = 0; k < 4; k++) begin
      slot_stored[0] = slot_stored[0] | (whole_held[k] & write_win[k]);
    end
    for (int k = 1; k < 4; k++) begin
      slot_stored[k] = entry_stored[slot_entry[k]] | (split_held[k] & write_win[k]);
    end
  end

  always_comb begin
    whole_lane = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (whole_match[k]) begin
        whole_lane = 2'(k);
      end
    end
  end

  assign whole_present    = entry_stored[head] | whole_held[0] | whole_held[1] | whole_held[2] | whole_held[3];
  assign head_whole_ready = head_open & ~head_split & ~head_empty & whole_present;
  assign head_split_ready = head_open & head_split & head_ended
                          & slot_present[0] & slot_present[1]
                          & slot_present[2] & slot_present[3];
  assign head_ready       = head_whole_ready | head_split_ready | (head_open & head_empty);

  // ========================================================================
  // Release decisions
  // ========================================================================

  logic         issue_busy;
  logic         access_valid;
  logic         select_valid;
  logic         add_valid;
  logic         out_valid;
  logic         engine_idle;
  logic         engine_stall;
  logic         direct_empty;
  logic         direct_bypass;
  logic         direct_take;
  logic         issue_free;
  logic         load;
  logic         advance;

  // The engine holds all its stages while its output is not taken. Reads
  // already requested still land, and the select stage keeps a copy.
  assign engine_stall = out_valid & ~norm_ready;
  assign engine_idle  = ~issue_busy & ~access_valid & ~select_valid & ~add_valid & ~out_valid;

  // An idle engine lets a whole node in an intake register go straight to
  // the normalizer, and a degree-0 node needs no data. Otherwise both queue
  // behind the engine so that results stay in order.
  assign direct_empty  = head_open & head_empty & engine_idle;
  assign direct_bypass = head_whole_ready & ~slot_stored[0] & engine_idle;
  assign direct_take   = (direct_empty | direct_bypass) & norm_ready;
  assign load          = head_ready & ~direct_empty & ~direct_bypass & issue_free;
  assign advance       = direct_take | load;

  // ========================================================================
  // Issue stage
  // ========================================================================

  logic [3:0]   issue_pending;
  logic         issue_from_memory [4];
  logic [1:0]   issue_lane [4];
  logic [5:0]   issue_address [4];
  logic [7:0]   issue_max [4];
  logic         issue_first;
  logic         issue_empty;
  logic [23:0]  issue_id;
  logic         issue_split;

  logic [1:0]   op_slot;
  logic         op_last;
  logic         op_issue;
  logic         read_grant;

  always_comb begin
    op_slot = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (issue_pending[k]) begin
        op_slot = 2'(k);
      end
    end
  end

  // Next segment
  assign op_last    = (issue_pending & (issue_pending - 4'd1)) == 4'd0;
  assign op_issue   = issue_busy & ~engine_stall;
  assign read_grant = op_issue & issue_from_memory[op_slot];
  assign issue_free = ~issue_busy | (op_issue & op_last);

  // Node in issue
  logic         issue_clk;

  esu_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (load),
    .scan_enable (scan_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_empty <= head_empty;
    issue_id    <= head_id;
    issue_split <= head_split;
    for (int k = 0; k < 4; k++) begin
      if (head_split) begin
        issue_from_memory[k] <= slot_stored[k];
        issue_lane[k]        <= 2'(k);
        issue_address[k]     <= slot_entry[k];
        issue_max[k]         <= head_lanes[k] ? slot_max[k] : 8'h80;
      end else begin
        issue_from_memory[k] <= slot_stored[0] & ~head_empty;
        issue_lane[k]        <= whole_lane;
        issue_address[k]     <= head;
        issue_max[k]         <= 8'h00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      issue_first <= 1'b1;
    end else if (op_issue) begin
      issue_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      issue_busy    <= 1'b0;
      issue_pending <= 4'd0;
    end else if (load) begin
      issue_busy    <= 1'b1;
      issue_pending <= head_split ? head_lanes : 4'b0001;
    end else if (op_issue) begin
      issue_busy             <= ~op_last;
      issue_pending[op_slot] <= 1'b0;
    end
  end

  // ========================================================================
  // Final maximum
  // ========================================================================

  // The maxima are captured at load, the final maximum is formed at issue
  // and the shift at access, to keep the table lookups, the comparisons and
  // the subtraction in separate cycles.
  logic [7:0]   pair_max [2];
  logic [7:0]   node_max;

  function automatic logic [7:0] signed_max(input logic [7:0] a, input logic [7:0] b);
    return ($signed(a) > $signed(b)) ? a : b;
  endfunction

  assign pair_max[0] = signed_max(issue_max[0], issue_max[1]);
  assign pair_max[1] = signed_max(issue_max[2], issue_max[3]);
  assign node_max    = signed_max(pair_max[0], pair_max[1]);

  // ========================================================================
  // Segment store port
  // ========================================================================

  logic         write_allowed [4];
  logic [1:0]   write_priority;
  logic         buffer_valid;
  logic [5:0]   buffer_tag;
  logic [287:0] buffer_word;
  logic         buffer_load;
  logic         forward_hit;
  logic         store_write;
  logic         store_enable;
  logic [5:0]   store_address;
  logic [287:0] store_word;
  logic [255:0] store_low_data;
  logic [255:0] store_high_data;
  logic [255:0] read_low_data;
  logic [255:0] read_high_data;
  logic [287:0] read_word;

  // A partial waits in its intake register for as long as its lane has
  // nothing more to send, because the head may reach it first and then it
  // needs no memory access. A segment of the head is written only while the
  // head still waits for others, so that its lane can go on.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_allowed[k] = intake_valid[k]
                       & ~intake_claimed[k]
                       & (~(whole_match[k] | split_match[k]) | ~head_ready);
    end
  end

  // Writes for the offers of the last cycle
  // The write that an offer asks for is decided one cycle later, from the
  // state of the cycle of the offer, and its effects on the intake and the
  // entry table are applied as if it had been decided then. The round-robin
  // order is registered as a mask of the lanes ahead of each lane, so that
  // the choice, and part_ready behind it, are two gates after the offers.
  logic [1:0]   priority_next;
  logic         write_first [4];
  logic [3:0]   write_ahead [4];

  assign priority_next = write_grant ? write_lane + 2'd1 : write_priority;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_priority <= 2'd0;
      for (int k = 0; k < 4; k++) begin
        write_first[k] <= 1'b0;
        write_ahead[k] <= 4'd0;
      end
    end else begin
      write_priority <= priority_next;
      for (int k = 0; k < 4; k++) begin
        write_first[k] <= write_allowed[k] & ~read_grant;
        for (int j = 0; j < 4; j++) begin
          write_ahead[k][j] <= write_allowed[j] & (2'(j - priority_next) < 2'(k - priority_next));
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_win[k] = offered[k] & write_first[k];
      for (int j = 0; j < 4; j++) begin
        write_win[k] = write_win[k] & ~(offered[j] & write_ahead[k][j]);
      end
    end
  end

  assign write_grant = write_win[0] | write_win[1] | write_win[2] | write_win[3];
  assign write_lane  = {write_win[2] | write_win[3], write_win[1] | write_win[3]};

  // Write buffer
  // A read takes the port first. A write that meets one is parked here and
  // written at the next free cycle. A free cycle always comes between two
  // such parks, so one entry is enough. A read of a parked entry is served
  // from the buffer.
  assign buffer_load = write_grant & read_grant;
  assign forward_hit = buffer_valid & (buffer_tag == issue_address[op_slot]);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      buffer_valid <= 1'b0;
    end else if (buffer_load) begin
      buffer_valid <= 1'b1;
    end else if (!read_grant && !write_grant) begin
      buffer_valid <= 1'b0;
    end
  end

  logic         buffer_clk;

  esu_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_load),
    .scan_enable (scan_enable),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_tag  <= write_tag;
    buffer_word <= intake_word;
  end

  // Port
  // The maximum byte of a stored partial is kept in registers only.
  assign store_write     = ~read_grant & (write_grant | buffer_valid);
  assign store_enable    = read_grant | write_grant | buffer_valid;
  assign store_word      = write_grant ? intake_word : buffer_word;
  assign store_low_data  = {store_word[247:0], 8'd0};
  assign store_high_data = {216'd0, store_word[287:248]};

  always_comb begin
    if (read_grant) begin
      store_address = issue_address[op_slot];
    end else if (write_grant) begin
      store_address = write_tag;
    end else begin
      store_address = buffer_tag;
    end
  end

  // Entry written
  logic [63:0]  write_entry;

  always_comb begin
    write_entry = 64'd0;
    if (write_grant) begin
      write_entry[write_tag] = 1'b1;
    end
  end

  esu_sram_64x256 u_store_low (
    .clk        (clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_low_data),
    .read_data  (read_low_data)
  );

  esu_sram_64x256 u_store_high (
    .clk        (clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_high_data),
    .read_data  (read_high_data)
  );

  // The maximum and the upper bits of the high macro are not read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [223:0] read_spare;
  assign read_spare = {read_high_data[255:40], read_low_data[7:0]};
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_word = {read_high_data[39:0], read_low_data[255:8]};

  // ========================================================================
  // Merge pipeline
  // ========================================================================

  // Access stage
  logic         access_from_memory;
  logic         access_forward;
  logic         access_empty;
  logic [1:0]   access_lane;
  logic [7:0]   access_own_max;
  logic [7:0]   access_node_max;
  logic         access_first;
  logic         access_last;
  logic [23:0]  access_id;
  logic         access_split;
  logic         access_move;

  assign access_move = access_valid & ~engine_stall;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
    end else if (!engine_stall) begin
      access_valid <= op_issue;
    end
  end

  logic         access_clk;

  esu_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (op_issue),
    .scan_enable (scan_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_from_memory <= issue_from_memory[op_slot];
    access_forward     <= issue_from_memory[op_slot] & forward_hit;
    access_empty       <= issue_empty;
    access_lane        <= issue_lane[op_slot];
    access_own_max     <= issue_max[op_slot];
    access_node_max    <= node_max;
    access_first       <= issue_first;
    access_last        <= op_last;
    access_id          <= issue_id;
    access_split       <= issue_split;
  end

  // Shift to the final maximum
  logic [8:0]   max_distance;
  logic [4:0]   access_shift;

  assign max_distance = {access_node_max[7], access_node_max} - {access_own_max[7], access_own_max};
  assign access_shift = (max_distance > 9'd31) ? 5'd31 : max_distance[4:0];

  // Select stage
  logic         select_from_memory;
  logic         select_empty;
  logic [1:0]   select_lane;
  logic [4:0]   select_shift;
  logic         select_first;
  logic         select_last;
  logic [23:0]  select_id;
  logic         select_split;
  logic         select_held;
  logic [287:0] held_word;
  logic [287:0] select_word;
  logic         select_move;
  logic         held_forward;
  logic         held_capture;

  assign select_move = select_valid & ~engine_stall;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      select_valid <= 1'b0;
    end else if (!engine_stall) begin
      select_valid <= access_valid;
    end
  end

  logic         select_clk;

  esu_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (access_move),
    .scan_enable (scan_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_from_memory <= access_from_memory;
    select_empty       <= access_empty;
    select_lane        <= access_lane;
    select_shift       <= access_shift;
    select_first       <= access_first;
    select_last        <= access_last;
    select_id          <= access_id;
    select_split       <= access_split;
  end

  // Held word
  // A stalled select stage copies its word aside, because the read behind
  // it lands in the wrapper register and its intake may already be refilled.
  // A word read from the write buffer is copied on entry instead, because
  // the buffer may be refilled before the select stage moves on.
  assign held_forward = access_move & access_forward;
  assign held_capture = engine_stall & select_valid & ~select_held;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      select_held <= 1'b0;
    end else if (!engine_stall) begin
      select_held <= held_forward;
    end else if (select_valid) begin
      select_held <= 1'b1;
    end
  end

  logic         held_clk;

  esu_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_forward | held_capture),
    .scan_enable (scan_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= held_forward ? buffer_word : select_word;
  end

  always_comb begin
    if (select_held) begin
      select_word = held_word;
    end else if (select_from_memory) begin
      select_word = read_word;
    end else begin
      select_word = intake_data[select_lane][295:8];
    end
  end

  // Full shift into the add register
  logic         add_first;
  logic         add_last;
  logic         add_empty;
  logic [23:0]  add_id;
  logic         add_split;
  logic [31:0]  add_term [9];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      add_valid <= 1'b0;
    end else if (!engine_stall) begin
      add_valid <= select_valid;
    end
  end

  logic         add_clk;

  esu_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (select_move),
    .scan_enable (scan_enable),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_first <= select_first;
    add_last  <= select_last;
    add_empty <= select_empty;
    add_id    <= select_id;
    add_split <= select_split;
    for (int i = 0; i < 9; i++) begin
      add_term[i] <= $signed(select_word[32*i +: 32]) >>> select_shift;
    end
  end

  // Exact sum
  logic [33:0]  sum [9];
  logic [33:0]  accumulator [9];
  logic [33:0]  out_sum [9];
  logic         out_empty;
  logic [23:0]  out_id;
  logic         out_split;
  logic         out_take;
  logic         add_move;

  assign add_move = add_valid & ~engine_stall;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      sum[i] = (add_first ? 34'd0 : accumulator[i]) + {{2{add_term[i][31]}}, add_term[i]};
    end
  end

  // The last segment of a node goes to the output register and every other
  // one to the accumulator, so each has its own gate.
  logic         accumulator_clk;
  logic         out_clk;

  esu_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (add_move & ~add_last),
    .scan_enable (scan_enable),
    .gated_clk   (accumulator_clk)
  );

  esu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (add_move & add_last),
    .scan_enable (scan_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    for (int i = 0; i < 9; i++) begin
      accumulator[i] <= sum[i];
    end
  end

  always_ff @(posedge out_clk) begin
    for (int i = 0; i < 9; i++) begin
      out_sum[i] <= sum[i];
    end
    out_empty <= add_empty;
    out_id    <= add_id;
    out_split <= add_split;
  end

  assign out_take = out_valid & norm_ready;

  // Output register
  logic         out_valid_next;

  assign out_valid_next = (add_move & add_last) | (out_valid & ~out_take);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
    end
  end

  // ========================================================================
  // Normalizer port
  // ========================================================================

  function automatic logic [31:0] saturate(input logic [33:0] value);
    if (!value[33] && value[32:31] != 2'b00) begin
      return 32'h7fff_ffff;
    end else if (value[33] && value[32:31] != 2'b11) begin
      return 32'h8000_0000;
    end
    return value[31:0];
  endfunction

  // Output register first, then the direct paths
  // At most one intake holds the head's whole partial, so the bypass word
  // is an OR of the four intakes under their match flags.
  always_comb begin
    norm_valid   = out_valid | direct_empty | direct_bypass;
    norm_id      = out_valid ? out_id : head_id;
    norm_empty   = out_valid ? out_empty : direct_empty;
    norm_entries = (out_valid && out_split) ? 3'd4 : 3'd1;
    for (int i = 0; i < 9; i++) begin
      logic [31:0] direct_word;
      direct_word = 32'd0;
      for (int k = 0; k < 4; k++) begin
        direct_word = direct_word | ({32{whole_match[k]}} & intake_data[k][32*i+8 +: 32]);
      end
      norm_sum[32*i +: 32] = out_valid ? saturate(out_sum[i]) : direct_word;
    end
  end

  // ========================================================================
  // Intake and entry state
  // ========================================================================

  // Intake flags
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      intake_release[k] = intake_consumed[k]
                        | write_win[k]
                        | (direct_take & direct_bypass & (whole_lane == 2'(k)));
    end
  end

  // Intake segments in the select stage
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stall_predicted <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        consume_waiting[k] <= 1'b0;
        consume_late[k]    <= 1'b0;
      end
    end else begin
      stall_predicted <= out_valid_next & ~norm_ready;
      for (int k = 0; k < 4; k++) begin
        if (access_move && !access_from_memory && !access_empty && access_lane == 2'(k)) begin
          consume_waiting[k] <= 1'b1;
          consume_late[k]    <= 1'b0;
        end else if (intake_consumed[k]) begin
          consume_waiting[k] <= 1'b0;
          consume_late[k]    <= 1'b0;
        end else if (consume_waiting[k] && select_move) begin
          consume_late[k]    <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int k = 0; k < 4; k++) begin
        intake_kept[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        intake_kept[k] <= intake_valid[k] & ~intake_release[k];
      end
    end
  end

  // An intake is only refilled once its claim has been dropped, so the
  // claim flag needs no term of the late part_valid.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int k = 0; k < 4; k++) begin
        intake_claimed[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (intake_release[k]) begin
          intake_claimed[k] <= 1'b0;
        end else if (load && (head_split ? split_match[k] & head_lanes[k] : whole_match[k])) begin
          intake_claimed[k] <= 1'b1;
        end
      end
    end
  end

  // Node records, end records and stored maxima
  // Each entry has a gate for each of its three writers.
  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic         node_clk;
    logic         end_clk;
    logic         max_clk;
    logic         split;
    logic         empty;
    logic [23:0]  id;
    logic [3:0]   lanes;
    logic [7:0]   maximum;

    esu_clock_gate u_node_gate (
      .clk         (clk),
      .enable      (node_rec_valid && node_rec_tag == 6'(i)),
      .scan_enable (scan_enable),
      .gated_clk   (node_clk)
    );

    esu_clock_gate u_end_gate (
      .clk         (clk),
      .enable      (end_valid && end_tag == 6'(i)),
      .scan_enable (scan_enable),
      .gated_clk   (end_clk)
    );

    esu_clock_gate u_max_gate (
      .clk         (clk),
      .enable      (write_entry[i]),
      .scan_enable (scan_enable),
      .gated_clk   (max_clk)
    );

    always_ff @(posedge node_clk) begin
      split <= node_rec_split;
      empty <= node_rec_empty;
      id    <= node_rec_id;
    end

    always_ff @(posedge end_clk) begin
      lanes <= end_mask;
    end

    always_ff @(posedge max_clk) begin
      maximum <= write_max;
    end

    assign entry_split[i] = split;
    assign entry_empty[i] = empty;
    assign entry_id[i]    = id;
    assign entry_lanes[i] = lanes;
    assign entry_max[i]   = maximum;
  end

  // Head entries
  // The four entries from the head on are kept in registers, so that the
  // table lookups start from a register and not from an adder.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!core_rst_n) begin
        slot_entry[k] <= 6'(k);
      end else if (load && head_split) begin
        slot_entry[k] <= slot_entry[k] + 6'd4;
      end else if (advance) begin
        slot_entry[k] <= slot_entry[k] + 6'd1;
      end
    end
  end

  // Flags drop in two places. The open flag drops at release, so the head
  // never sees a released node again. The end and stored flags stay until
  // the result is delivered and the entries are freed, as in the balancer.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      free_pointer <= 6'd0;
      entry_open   <= 64'd0;
      entry_ended  <= 64'd0;
      entry_stored <= 64'd0;
    end else begin
      if (advance) begin
        entry_open[head] <= 1'b0;
      end
      if (free_valid) begin
        free_pointer <= free_pointer + 6'(free_entries);
        for (int n = 0; n < 4; n++) begin
          if (3'(n) < free_entries) begin
            entry_ended[free_pointer + 6'(n)]  <= 1'b0;
            entry_stored[free_pointer + 6'(n)] <= 1'b0;
          end
        end
      end
      if (node_rec_valid) begin
        entry_open[node_rec_tag] <= 1'b1;
      end
      if (end_valid) begin
        entry_ended[end_tag] <= 1'b1;
      end
      if (write_grant) begin
        entry_stored[write_tag] <= 1'b1;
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

  // Words of the select stage
  // Every load of an intake register gives its content a new number, and
  // every issued segment one of its own. A segment that the select stage
  // reads from an intake must find there the number that it was issued
  // with, and one read from the held copy must be the one that was copied.
  int intake_number [4];
  int issued;
  int access_number;
  int access_segment;
  int select_number;
  int select_segment;
  int held_segment;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (part_ready[k]) begin
        intake_number[k] <= intake_number[k] + 1;
      end
    end
    if (op_issue) begin
      issued         <= issued + 1;
      access_number  <= intake_number[issue_lane[op_slot]];
      access_segment <= issued;
    end
    if (access_move) begin
      select_number  <= access_number;
      select_segment <= access_segment;
    end
    if (held_forward) begin
      held_segment <= access_segment;
    end else if (held_capture) begin
      held_segment <= select_segment;
    end
  end

  // A partial is taken only into a free intake, for an open node of its
  // kind, and for an entry that holds no partial yet.
  logic [5:0] node_entry [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      node_entry[k] = intake_split[k] ? intake_tag[k] - 6'(k) : intake_tag[k];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && checks_armed) begin
      for (int k = 0; k < 4; k++) begin
        assert (!(part_ready[k] && intake_valid[k] && !intake_release[k]))
          else $error("esu_merge: lane %0d partial taken over one still held", k);
        assert (!(offered[k] && loading[k]) ||
                (entry_open[node_entry[k]] && entry_split[node_entry[k]] == intake_split[k] &&
                 !entry_empty[node_entry[k]] && !entry_stored[intake_tag[k]]))
          else $error("esu_merge: lane %0d partial for entry %0d, which cannot take it", k, intake_tag[k]);
      end
      assert (!(select_valid && !select_held && !select_from_memory && !select_empty &&
                intake_number[select_lane] != select_number))
        else $error("esu_merge: select stage reads lane %0d's intake after it was reloaded", select_lane);
      assert (!(select_valid && select_held && held_segment != select_segment))
        else $error("esu_merge: select stage reads a held copy of another segment");
    end
  end
`endif

endmodule
