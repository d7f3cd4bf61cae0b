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

  logic         intake_valid [4];
  logic         intake_claimed [4];
  logic [5:0]   intake_tag [4];
  logic         intake_split [4];
  logic [295:0] intake_data [4];
  logic         intake_capture [4];
  logic         intake_consumed [4];
  logic         intake_release [4];

  // Ready depends only on the intake flag and on the engine taking that
  // intake this cycle, never on part_valid or on the store port. An intake
  // that is written to the store or bypassed is free one cycle later.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      part_ready[k]     = ~intake_valid[k] | intake_consumed[k];
      intake_capture[k] = part_valid[k] & part_ready[k];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_intake
    logic         intake_clk;
    logic [5:0]   tag;
    logic         split;
    logic [295:0] data;

    esu_clock_gate u_gate (
      .clk         (clk),
      .enable      (intake_capture[k]),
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
  logic         slot_stored [4];
  logic         whole_match [4];
  logic         split_match [4];
  logic         slot_present [4];
  logic [7:0]   slot_max [4];
  logic         whole_in_intake;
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
  // head, so the intake matches need no lookup of the head's split flag.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_entry[k]   = head + 6'(k);
      slot_stored[k]  = entry_stored[slot_entry[k]];
      whole_match[k]  = intake_valid[k] & ~intake_claimed[k] & ~intake_split[k]
                      & (intake_tag[k] == head);
      split_match[k]  = intake_valid[k] & ~intake_claimed[k] & intake_split[k]
                      & (intake_tag[k] == slot_entry[k]);
      slot_present[k] = ~head_lanes[k] | slot_stored[k] | split_match[k];
      slot_max[k]     = split_match[k] ? intake_data[k][7:0] : entry_max[slot_entry[k]];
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

  assign whole_in_intake  = whole_match[0] | whole_match[1] | whole_match[2] | whole_match[3];
  assign head_whole_ready = head_open & ~head_split & ~head_empty
                          & (slot_stored[0] | whole_in_intake);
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
  logic [5:0]   advance_count;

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
  assign advance_count = (load & head_split) ? 6'd4 : 6'd1;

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
  // Final maximum and shifts
  // ========================================================================

  // The maxima are captured at load and the shifts formed at issue, to keep
  // the table lookups and the subtraction in separate cycles.
  logic [7:0]   pair_max [2];
  logic [7:0]   node_max;
  logic [8:0]   max_distance;
  logic [4:0]   op_shift;

  function automatic logic [7:0] signed_max(input logic [7:0] a, input logic [7:0] b);
    return ($signed(a) > $signed(b)) ? a : b;
  endfunction

  assign pair_max[0]  = signed_max(issue_max[0], issue_max[1]);
  assign pair_max[1]  = signed_max(issue_max[2], issue_max[3]);
  assign node_max     = signed_max(pair_max[0], pair_max[1]);
  assign max_distance = {node_max[7], node_max} - {issue_max[op_slot][7], issue_max[op_slot]};
  assign op_shift     = (max_distance > 9'd31) ? 5'd31 : max_distance[4:0];

  // ========================================================================
  // Segment store port
  // ========================================================================

  logic         write_want [4];
  logic [1:0]   write_priority;
  logic [1:0]   write_lane;
  logic         write_found;
  logic         write_grant;
  logic         store_enable;
  logic [5:0]   store_address;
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
      write_want[k] = intake_valid[k]
                    & ~intake_claimed[k]
                    & part_valid[k]
                    & (~(whole_match[k] | split_match[k]) | ~head_ready);
    end
  end

  // Round-robin lane choice
  always_comb begin
    write_found = 1'b0;
    write_lane  = write_priority;
    for (int n = 0; n < 4; n++) begin
      if (!write_found && write_want[2'(write_priority + 2'(n))]) begin
        write_found = 1'b1;
        write_lane  = 2'(write_priority + 2'(n));
      end
    end
  end

  assign write_grant     = write_found & ~read_grant;
  assign store_enable    = read_grant | write_grant;
  assign store_address   = read_grant ? issue_address[op_slot] : intake_tag[write_lane];
  assign store_low_data  = intake_data[write_lane][255:0];
  assign store_high_data = {216'd0, intake_data[write_lane][295:256]};

  // Entry written
  // Each lane decodes its own tag from registers, so the late grant only
  // selects among four decodes on its way to the maximum gates.
  logic [63:0]  write_entry;

  always_comb begin
    write_entry = 64'd0;
    for (int k = 0; k < 4; k++) begin
      if (write_grant && write_lane == 2'(k)) begin
        write_entry = write_entry | (64'd1 << intake_tag[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_priority <= 2'd0;
    end else if (write_grant) begin
      write_priority <= write_lane + 2'd1;
    end
  end

  esu_sram_64x256 u_store_low (
    .clk        (clk),
    .enable     (store_enable),
    .write      (write_grant),
    .address    (store_address),
    .write_data (store_low_data),
    .read_data  (read_low_data)
  );

  esu_sram_64x256 u_store_high (
    .clk        (clk),
    .enable     (store_enable),
    .write      (write_grant),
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
  logic         access_empty;
  logic [1:0]   access_lane;
  logic [4:0]   access_shift;
  logic         access_first;
  logic         access_last;
  logic [23:0]  access_id;
  logic         access_split;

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
    access_empty       <= issue_empty;
    access_lane        <= issue_lane[op_slot];
    access_shift       <= op_shift;
    access_first       <= issue_first;
    access_last        <= op_last;
    access_id          <= issue_id;
    access_split       <= issue_split;
  end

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
    .enable      (access_valid & ~engine_stall),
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

  // The read behind this one lands in the wrapper register during a stall,
  // so the word of a held memory segment is copied aside first.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      select_held <= 1'b0;
    end else if (!engine_stall) begin
      select_held <= 1'b0;
    end else if (select_valid && select_from_memory) begin
      select_held <= 1'b1;
    end
  end

  logic         held_clk;

  esu_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (engine_stall & select_valid & select_from_memory & ~select_held),
    .scan_enable (scan_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= read_word;
  end

  always_comb begin
    if (!select_from_memory) begin
      select_word = intake_data[select_lane][295:8];
    end else if (select_held) begin
      select_word = held_word;
    end else begin
      select_word = read_word;
    end
  end

  // Coarse shift, in steps of four
  logic         add_first;
  logic         add_last;
  logic         add_empty;
  logic [23:0]  add_id;
  logic         add_split;
  logic [1:0]   add_shift;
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
    add_shift <= select_shift[1:0];
    for (int i = 0; i < 9; i++) begin
      add_term[i] <= $signed(select_word[32*i +: 32]) >>> {select_shift[4:2], 2'd0};
    end
  end

  // Fine shift and exact sum
  logic [31:0]  shifted_term [9];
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
      shifted_term[i] = $signed(add_term[i]) >>> add_shift;
      sum[i]          = (add_first ? 34'd0 : accumulator[i])
                      + {{2{shifted_term[i][31]}}, shifted_term[i]};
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
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
    end else if (add_move && add_last) begin
      out_valid <= 1'b1;
    end else if (out_take) begin
      out_valid <= 1'b0;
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
  always_comb begin
    norm_valid   = out_valid | direct_empty | direct_bypass;
    norm_id      = out_valid ? out_id : head_id;
    norm_empty   = out_valid ? out_empty : direct_empty;
    norm_entries = (out_valid && out_split) ? 3'd4 : 3'd1;
    for (int i = 0; i < 9; i++) begin
      if (out_valid) begin
        norm_sum[32*i +: 32] = saturate(out_sum[i]);
      end else begin
        norm_sum[32*i +: 32] = intake_data[whole_lane][32*i+8 +: 32];
      end
    end
  end

  // ========================================================================
  // Intake and entry state
  // ========================================================================

  // Intake flags
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      intake_consumed[k] = select_move & ~select_from_memory & ~select_empty & (select_lane == 2'(k));
      intake_release[k]  = intake_consumed[k]
                         | (write_grant & (write_lane == 2'(k)))
                         | (direct_take & direct_bypass & (whole_lane == 2'(k)));
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int k = 0; k < 4; k++) begin
        intake_valid[k]   <= 1'b0;
        intake_claimed[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (intake_capture[k]) begin
          intake_valid[k]   <= 1'b1;
          intake_claimed[k] <= 1'b0;
        end else if (intake_release[k]) begin
          intake_valid[k]   <= 1'b0;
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
      maximum <= intake_data[write_lane][7:0];
    end

    assign entry_split[i] = split;
    assign entry_empty[i] = empty;
    assign entry_id[i]    = id;
    assign entry_lanes[i] = lanes;
    assign entry_max[i]   = maximum;
  end

  // Flags drop in two places. The open flag drops at release, so the head
  // never sees a released node again. The end and stored flags stay until
  // the result is delivered and the entries are freed, as in the balancer.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head         <= 6'd0;
      free_pointer <= 6'd0;
      entry_open   <= 64'd0;
      entry_ended  <= 64'd0;
      entry_stored <= 64'd0;
    end else begin
      if (advance) begin
        head             <= head + advance_count;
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
        entry_stored[intake_tag[write_lane]] <= 1'b1;
      end
    end
  end

endmodule
