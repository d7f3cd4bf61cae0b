// ==========================================================================
// esu_front_tb.sv  front end against lane and merge models
// ==========================================================================

module esu_front_tb;

  // ------------------------------------------------------------------------
  // Clock and design
  // ------------------------------------------------------------------------

  logic clk = 1'b0;
  logic core_rst_n;
  logic core_ready;

  always #1 clk = ~clk;

  logic         edge_valid;
  logic [607:0] edge_data;
  logic         edge_ready_q;
  logic         head_valid;
  logic [607:0] head_data;
  logic [2:0]   head_slots;
  logic         head_pop;

  logic         node_valid;
  logic [63:0]  node_desc;
  logic         node_ready_q;
  logic [3:0]   cfg_threshold;
  logic         hold_assign;

  logic         asg_valid;
  logic         asg_ready;
  logic [23:0]  asg_degree;
  logic [15:0]  asg_score;
  logic [5:0]   asg_tag;
  logic         asg_split;
  logic [1:0]   asg_lane;
  logic [5:0]   asg_seq;

  logic         node_rec_valid;
  logic [5:0]   node_rec_tag;
  logic         node_rec_split;
  logic         node_rec_empty;
  logic [23:0]  node_rec_id;

  logic         free_valid;
  logic [2:0]   free_entries;
  logic         credit_taken [4];
  logic [9:0]   lane_queued [4];

  logic [607:0] beat_data;
  logic [95:0]  beat_node;
  logic [3:0]   beat_mask [4];
  logic [2:0]   fwd_count [4];
  logic [2:0]   fwd_split [4];
  logic         end_valid;
  logic [5:0]   end_tag;
  logic [3:0]   end_mask;
  logic         router_idle;
  logic         seq_error;
  logic         last_error;

  esu_ingress u_ingress (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .core_ready   (core_ready),
    .edge_valid   (edge_valid),
    .edge_data    (edge_data),
    .edge_ready_q (edge_ready_q),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_slots   (head_slots),
    .head_pop     (head_pop)
  );

  esu_balancer u_balancer (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .core_ready     (core_ready),
    .node_valid     (node_valid),
    .node_desc      (node_desc),
    .node_ready_q   (node_ready_q),
    .cfg_threshold  (cfg_threshold),
    .hold_assign    (hold_assign),
    .asg_valid      (asg_valid),
    .asg_ready      (asg_ready),
    .asg_degree     (asg_degree),
    .asg_score      (asg_score),
    .asg_tag        (asg_tag),
    .asg_split      (asg_split),
    .asg_lane       (asg_lane),
    .asg_seq        (asg_seq),
    .node_rec_valid (node_rec_valid),
    .node_rec_tag   (node_rec_tag),
    .node_rec_split (node_rec_split),
    .node_rec_empty (node_rec_empty),
    .node_rec_id    (node_rec_id),
    .free_valid     (free_valid),
    .free_entries   (free_entries),
    .fwd_count      (fwd_count),
    .fwd_split      (fwd_split),
    .credit_taken   (credit_taken),
    .lane_queued    (lane_queued)
  );

  esu_router u_router (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_slots  (head_slots),
    .head_pop    (head_pop),
    .asg_valid   (asg_valid),
    .asg_ready   (asg_ready),
    .asg_degree  (asg_degree),
    .asg_score   (asg_score),
    .asg_tag     (asg_tag),
    .asg_split   (asg_split),
    .asg_lane    (asg_lane),
    .asg_seq     (asg_seq),
    .lane_queued (lane_queued),
    .beat_data   (beat_data),
    .beat_node   (beat_node),
    .beat_mask   (beat_mask),
    .fwd_count   (fwd_count),
    .fwd_split   (fwd_split),
    .end_valid   (end_valid),
    .end_tag     (end_tag),
    .end_mask    (end_mask),
    .router_idle (router_idle),
    .seq_error   (seq_error),
    .last_error  (last_error)
  );

  // ------------------------------------------------------------------------
  // Scenario settings
  // ------------------------------------------------------------------------

  localparam int FILL_FULL   = 0;
  localparam int FILL_RANDOM = 1;
  localparam int FILL_FIXED  = 2;

  localparam int STAGING_SIZE   = 20;
  localparam int LANE_DELAY     = 3;
  localparam int FIFO_SIZE      = 512;

  string scenario;
  int    fill_mode;
  int    fill_fixed;
  int    edge_gap_percent;
  int    node_gap_percent;
  int    edge_start_cycle;
  int    scale_interval [4];
  int    release_delay_min;
  int    release_delay_max;
  int    hold_percent;
  int    corrupt_percent;
  int    stall_start;
  int    stall_length;
  int    timeout_cycles;

  // ------------------------------------------------------------------------
  // Node list
  // ------------------------------------------------------------------------

  int          node_degree [$];
  logic [15:0] node_score [$];
  logic [23:0] node_id [$];

  // Bookkeeping per node, filled as the run goes
  int          node_tag [$];
  bit          node_split [$];
  bit          node_recorded [$];
  int          node_lane [$];
  bit [3:0]    node_lanes [$];
  int          node_done [$];
  bit          node_ended [$];
  int          node_ready_cycle [$];

  int          total_edges;
  int          errors_before_run;
  int          cycle;
  int          errors;
  bit          running;

  task automatic add_node(input int degree);
    node_degree.push_back(degree);
    node_score.push_back(16'($urandom()));
    node_id.push_back(24'($urandom()));
    node_tag.push_back(-1);
    node_split.push_back(1'b0);
    node_recorded.push_back(1'b0);
    node_lane.push_back(-1);
    node_lanes.push_back(4'd0);
    node_done.push_back(0);
    node_ended.push_back(1'b0);
    node_ready_cycle.push_back(-1);
    total_edges += degree;
  endtask

  task automatic clear_nodes();
    node_degree.delete();
    node_score.delete();
    node_id.delete();
    node_tag.delete();
    node_split.delete();
    node_recorded.delete();
    node_lane.delete();
    node_lanes.delete();
    node_done.delete();
    node_ended.delete();
    node_ready_cycle.delete();
    total_edges = 0;
  endtask

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR [%s] cycle %0d: %s", scenario, cycle, message);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------------
  // Descriptor source
  // ------------------------------------------------------------------------

  int desc_next;

  always @(posedge clk) begin
    if (!running) begin
      node_valid <= 1'b0;
    end else begin
      if (node_valid && node_ready_q) begin
        desc_next = desc_next + 1;
      end
      if (desc_next < node_degree.size() && $urandom_range(99) >= node_gap_percent) begin
        node_valid <= 1'b1;
        node_desc  <= {node_score[desc_next], 24'(node_degree[desc_next]), node_id[desc_next]};
      end else begin
        node_valid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Edge source
  // ------------------------------------------------------------------------

  // Next edge of the stream, skipping degree-0 nodes
  int stream_node;
  int stream_edge;
  int edges_sent;
  int first_accept_cycle;
  int last_accept_cycle;

  function automatic void stream_skip_empty();
    while (stream_node < node_degree.size() && stream_edge >= node_degree[stream_node]) begin
      stream_node++;
      stream_edge = 0;
    end
  endfunction

  function automatic logic [151:0] make_slot(input int n, input int e);
    logic [151:0] slot;
    slot[31:0]    = 32'(n);
    slot[63:32]   = 32'(e);
    slot[95:64]   = $urandom();
    slot[127:96]  = $urandom();
    slot[143:128] = 16'($urandom());
    slot[144]     = 1'b1;
    slot[145]     = (e == node_degree[n] - 1);
    slot[151:146] = 6'(n);
    return slot;
  endfunction

  task automatic build_beat(output logic [607:0] beat);
    int fill;
    bit open;
    logic [151:0] slot;
    case (fill_mode)
      FILL_FULL:  fill = 4;
      FILL_FIXED: fill = fill_fixed;
      default:    fill = $urandom_range(4);
    endcase
    open = 1'b1;
    for (int s = 0; s < 4; s++) begin
      stream_skip_empty();
      if (open && s < fill && stream_node < node_degree.size()) begin
        slot = make_slot(stream_node, stream_edge);
        if ($urandom_range(99) < corrupt_percent) begin
          if ($urandom_range(1) == 0) begin
            slot[151:146] = slot[151:146] ^ 6'd1;
          end else begin
            slot[145] = ~slot[145];
          end
        end
        stream_edge++;
      end else begin
        // Slots after the first invalid one carry noise and a random valid bit
        slot        = {$urandom(), $urandom(), $urandom(), $urandom(), 24'hffffff};
        slot[31:0]  = 32'hffffffff;
        slot[144]   = open ? 1'b0 : 1'($urandom());
        open        = 1'b0;
      end
      beat[152 * s +: 152] = slot;
    end
  endtask

  function automatic bit stream_finished();
    stream_skip_empty();
    return stream_node >= node_degree.size();
  endfunction

  always @(posedge clk) begin
    logic [607:0] beat;
    if (!running) begin
      edge_valid <= 1'b0;
    end else begin
      if (edge_valid && edge_ready_q) begin
        for (int s = 0; s < 4; s++) begin
          if (edge_data[152 * s + 144]) begin
            edges_sent++;
          end else begin
            break;
          end
        end
        if (first_accept_cycle < 0) begin
          first_accept_cycle = cycle;
        end
        last_accept_cycle = cycle;
        edge_valid <= 1'b0;
      end
      if (!(edge_valid && !edge_ready_q) && cycle >= edge_start_cycle) begin
        if (!stream_finished()) begin
          if ($urandom_range(99) >= edge_gap_percent) begin
            build_beat(beat);
            edge_valid <= 1'b1;
            edge_data  <= beat;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Forwarding checks
  // ------------------------------------------------------------------------

  int check_node;
  int check_edge;
  int lane_forwarded [4];
  int queued_peak;
  int lane_credited [4];
  bit expect_seq_error;
  bit expect_last_error;

  always @(posedge clk) begin
    int n;
    int e;
    int owners;
    int owner;
    bit bad_seq;
    bit bad_last;
    int count_check [4];
    int split_check [4];
    if (running) begin
      bad_seq  = 1'b0;
      bad_last = 1'b0;
      for (int k = 0; k < 4; k++) begin
        count_check[k] = 0;
        split_check[k] = 0;
      end
      for (int s = 0; s < 4; s++) begin
        owners = 0;
        owner  = 0;
        for (int k = 0; k < 4; k++) begin
          if (beat_mask[k][s]) begin
            owners++;
            owner = k;
          end
        end
        if (owners > 1) begin
          fail($sformatf("slot %0d sent to %0d lanes", s, owners));
        end
        if (owners == 0 && beat_node[24 * s + 23]) begin
          fail($sformatf("last flag on slot %0d, which is not forwarded", s));
        end
        if (owners == 1) begin
          n = int'(beat_data[152 * s +: 32]);
          e = int'(beat_data[152 * s + 32 +: 32]);
          while (check_node < node_degree.size() && check_edge >= node_degree[check_node]) begin
            check_node++;
            check_edge = 0;
          end
          if (n != check_node || e != check_edge) begin
            fail($sformatf("slot %0d holds node %0d edge %0d, expected node %0d edge %0d",
                           s, n, e, check_node, check_edge));
          end else begin
            if (!node_recorded[n]) begin
              fail($sformatf("node %0d forwarded before its record", n));
            end
            if (beat_node[24 * s +: 16] != node_score[n]) begin
              fail($sformatf("node %0d score field wrong", n));
            end
            if (int'(beat_node[24 * s + 16 +: 6]) != node_tag[n]) begin
              fail($sformatf("node %0d tag field %0d, expected %0d", n, beat_node[24 * s + 16 +: 6], node_tag[n]));
            end
            if (beat_node[24 * s + 22] != node_split[n]) begin
              fail($sformatf("node %0d split field wrong", n));
            end
            if (beat_node[24 * s + 23] != (e == node_degree[n] - 1)) begin
              fail($sformatf("node %0d edge %0d last field wrong", n, e));
            end
            if (node_split[n]) begin
              if (owner != s) begin
                fail($sformatf("split node %0d slot %0d sent to lane %0d", n, s, owner));
              end
              split_check[owner]++;
            end else if (owner != node_lane[n]) begin
              fail($sformatf("whole node %0d edge sent to lane %0d, assigned %0d", n, owner, node_lane[n]));
            end
            node_lanes[n][owner] = 1'b1;
            if (beat_data[152 * s + 146 +: 6] != 6'(n)) begin
              bad_seq = 1'b1;
            end
            if (beat_data[152 * s + 145] != (e == node_degree[n] - 1)) begin
              bad_last = 1'b1;
            end
            check_edge++;
          end
          count_check[owner]++;
          lane_forwarded[owner]++;
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (int'(fwd_count[k]) != count_check[k] || int'(fwd_split[k]) != split_check[k]) begin
          fail($sformatf("lane %0d forward counts %0d/%0d, masks give %0d/%0d",
                         k, fwd_count[k], fwd_split[k], count_check[k], split_check[k]));
        end
        if (int'(lane_queued[k]) != lane_forwarded[k] - count_check[k] - lane_credited[k]) begin
          fail($sformatf("lane %0d queued count %0d, expected %0d", k, lane_queued[k],
                         lane_forwarded[k] - count_check[k] - lane_credited[k]));
        end
        if (credit_taken[k]) begin
          lane_credited[k]++;
        end
        if (int'(lane_queued[k]) > queued_peak) begin
          queued_peak = int'(lane_queued[k]);
        end
      end
      if (seq_error != expect_seq_error || last_error != expect_last_error) begin
        fail($sformatf("error pulses %0b/%0b, expected %0b/%0b",
                       seq_error, last_error, expect_seq_error, expect_last_error));
      end
      expect_seq_error  = bad_seq;
      expect_last_error = bad_last;
      if (router_idle) begin
        for (int k = 0; k < 4; k++) begin
          if (fwd_count[k] != 3'd0) begin
            fail("edges forwarded while the router reports idle");
          end
        end
      end
    end
  end

  // No unknown control output once reset has been applied
  always @(posedge clk) begin
    if (running) begin
      if ($isunknown({edge_ready_q, head_valid, head_slots, head_pop, node_ready_q,
                      asg_valid, asg_ready, node_rec_valid, end_valid, router_idle,
                      seq_error, last_error})) begin
        fail("unknown control output");
      end
      for (int k = 0; k < 4; k++) begin
        if ($isunknown({beat_mask[k], fwd_count[k], fwd_split[k], lane_queued[k]})) begin
          fail($sformatf("unknown lane %0d output", k));
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Balancer checks
  // ------------------------------------------------------------------------

  int record_next;
  int assign_next;
  int tag_expected;

  always @(posedge clk) begin
    int n;
    int smallest;
    if (running) begin
      if (hold_assign && u_balancer.take) begin
        fail("node taken while hold_assign is high");
      end
      if (u_balancer.take_whole) begin
        smallest = 0;
        for (int k = 1; k < 4; k++) begin
          if (u_balancer.committed[k] < u_balancer.committed[smallest]) begin
            smallest = k;
          end
        end
        if (int'(u_balancer.choice_lane) != smallest) begin
          fail($sformatf("whole node sent to lane %0d, smallest committed is lane %0d",
                         u_balancer.choice_lane, smallest));
        end
      end
      if (node_rec_valid) begin
        n = record_next;
        record_next++;
        if (n >= node_degree.size()) begin
          fail("node record beyond the node list");
        end else begin
          if (node_rec_id != node_id[n]) begin
            fail($sformatf("node record %0d id wrong", n));
          end
          if (node_rec_empty != (node_degree[n] == 0)) begin
            fail($sformatf("node record %0d empty flag wrong", n));
          end
          if (node_rec_split != (node_degree[n] > int'(cfg_threshold))) begin
            fail($sformatf("node record %0d split flag wrong (degree %0d, T %0d)",
                           n, node_degree[n], cfg_threshold));
          end
          if (int'(node_rec_tag) != tag_expected) begin
            fail($sformatf("node record %0d tag %0d, expected %0d", n, node_rec_tag, tag_expected));
          end
          node_tag[n]      = int'(node_rec_tag);
          node_split[n]    = node_rec_split;
          node_recorded[n] = 1'b1;
          tag_expected     = (tag_expected + (node_rec_split ? 4 : 1)) % 64;
        end
      end
      if (asg_valid && asg_ready) begin
        while (assign_next < node_degree.size() && node_degree[assign_next] == 0) begin
          assign_next++;
        end
        n = assign_next;
        assign_next++;
        if (n >= node_degree.size()) begin
          fail("assignment record beyond the node list");
        end else begin
          if (int'(asg_degree) != node_degree[n] || asg_score != node_score[n] ||
              int'(asg_tag) != node_tag[n] || asg_split != node_split[n] ||
              asg_seq != 6'(n)) begin
            fail($sformatf("assignment record of node %0d wrong", n));
          end
          node_lane[n] = int'(asg_lane);
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Lane models
  // ------------------------------------------------------------------------

  // Each lane takes its slots after LANE_DELAY cycles of input register and
  // scoring, drains staging at one edge a cycle into its FIFO and enters the
  // scale stages every scale_interval cycles. A split edge alone in staging
  // waits for a later edge of its node or the node's last slot.
  typedef struct packed {
    int n;
    int e;
    logic [5:0] tag;
    logic split;
    logic last;
  } edge_t;

  edge_t      lane_pipe_edges [4][LANE_DELAY][4];
  bit [3:0]   lane_pipe_mask [4][LANE_DELAY];
  bit [3:0]   lane_pipe_ends [LANE_DELAY];
  logic [5:0] lane_pipe_end_tags [LANE_DELAY][4];
  edge_t      staging [4][$];
  edge_t      fifo [4][$];
  bit [63:0]  ended [4];
  int         scale_wait [4];
  logic       lane_credit [4];
  int         staging_peak;

  always @(posedge clk) begin
    edge_t item;
    if (!running) begin
      for (int k = 0; k < 4; k++) begin
        lane_credit[k]  <= 1'b0;
        credit_taken[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        credit_taken[k] <= lane_credit[k];

        // Arrival into staging
        for (int s = 0; s < 4; s++) begin
          if (lane_pipe_mask[k][LANE_DELAY - 1][s]) begin
            item = lane_pipe_edges[k][LANE_DELAY - 1][s];
            staging[k].push_back(item);
            ended[k][item.tag] = 1'b0;
          end
        end
        for (int s = 0; s < 4; s++) begin
          if (lane_pipe_ends[LANE_DELAY - 1][s]) begin
            ended[k][lane_pipe_end_tags[LANE_DELAY - 1][s]] = 1'b1;
          end
        end

        // Drain
        if (staging[k].size() > 0) begin
          item = staging[k][0];
          if (!(staging[k].size() == 1 && item.split && !item.last && !ended[k][item.tag])) begin
            void'(staging[k].pop_front());
            fifo[k].push_back(item);
          end
        end
        if (staging[k].size() > STAGING_SIZE) begin
          fail($sformatf("lane %0d staging holds %0d edges", k, staging[k].size()));
        end
        if (staging[k].size() > staging_peak) begin
          staging_peak = staging[k].size();
        end
        if (fifo[k].size() > FIFO_SIZE) begin
          fail($sformatf("lane %0d FIFO holds %0d edges", k, fifo[k].size()));
        end

        // Scale entry
        lane_credit[k] <= 1'b0;
        if (scale_wait[k] > 0) begin
          scale_wait[k]--;
        end
        if (scale_wait[k] == 0 && fifo[k].size() > 0 && !(stall_length > 0 && k == 1 &&
            cycle >= stall_start && cycle < stall_start + stall_length)) begin
          item = fifo[k].pop_front();
          lane_credit[k] <= 1'b1;
          node_done[item.n]++;
          scale_wait[k] = scale_interval[k];
        end

        // Input pipeline
        for (int d = LANE_DELAY - 1; d > 0; d--) begin
          lane_pipe_mask[k][d]  = lane_pipe_mask[k][d - 1];
          lane_pipe_edges[k][d] = lane_pipe_edges[k][d - 1];
        end
        lane_pipe_mask[k][0] = beat_mask[k];
        for (int s = 0; s < 4; s++) begin
          lane_pipe_edges[k][0][s].n     = int'(beat_data[152 * s +: 32]);
          lane_pipe_edges[k][0][s].e     = int'(beat_data[152 * s + 32 +: 32]);
          lane_pipe_edges[k][0][s].tag   = beat_node[24 * s + 16 +: 6];
          lane_pipe_edges[k][0][s].split = beat_node[24 * s + 22];
          lane_pipe_edges[k][0][s].last  = beat_node[24 * s + 23];
        end
      end
      for (int d = LANE_DELAY - 1; d > 0; d--) begin
        lane_pipe_ends[d]     = lane_pipe_ends[d - 1];
        lane_pipe_end_tags[d] = lane_pipe_end_tags[d - 1];
      end
      for (int s = 0; s < 4; s++) begin
        lane_pipe_ends[0][s]     = beat_node[24 * s + 23] & beat_node[24 * s + 22];
        lane_pipe_end_tags[0][s] = beat_node[24 * s + 16 +: 6];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Merge model
  // ------------------------------------------------------------------------

  int release_next;

  always @(posedge clk) begin
    int n;
    bit found;
    if (!running) begin
      free_valid <= 1'b0;
    end else begin
      if (end_valid) begin
        found = 1'b0;
        for (int i = release_next; i < record_next; i++) begin
          if (!found && node_split[i] && node_tag[i] == int'(end_tag) && !node_ended[i]) begin
            found = 1'b1;
            node_ended[i] = 1'b1;
            if (end_mask != node_lanes[i]) begin
              fail($sformatf("node %0d end mask %b, lanes %b", i, end_mask, node_lanes[i]));
            end
            if (i >= check_node && !(i == check_node && check_edge >= node_degree[i])) begin
              fail($sformatf("node %0d ended before its last edge", i));
            end
          end
        end
        if (!found) begin
          fail($sformatf("end record for unknown tag %0d", end_tag));
        end
      end

      for (int i = release_next; i < record_next && i < release_next + 64; i++) begin
        if (node_ready_cycle[i] < 0 && node_done[i] == node_degree[i] &&
            (!node_split[i] || node_ended[i])) begin
          node_ready_cycle[i] = cycle + $urandom_range(release_delay_max, release_delay_min);
        end
      end

      free_valid <= 1'b0;
      n = release_next;
      if (n < record_next && node_ready_cycle[n] >= 0 && node_ready_cycle[n] <= cycle &&
          !(stall_length > 0 && cycle >= stall_start && cycle < stall_start + stall_length)) begin
        free_valid   <= 1'b1;
        free_entries <= node_split[n] ? 3'd4 : 3'd1;
        release_next++;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Settings model
  // ------------------------------------------------------------------------

  // A held word changes the threshold only after the router has been idle
  // for four cycles.
  int hold_cycles;
  int idle_cycles;
  int threshold_changes;
  int tag_waits;

  always @(posedge clk) begin
    if (running && u_balancer.desc_valid && !u_balancer.tags_available) begin
      tag_waits++;
    end
  end

  always @(posedge clk) begin
    if (!running) begin
      hold_assign <= 1'b0;
      hold_cycles = 0;
      idle_cycles = 0;
    end else if (hold_percent > 0) begin
      if (!hold_assign) begin
        if ($urandom_range(999) < hold_percent) begin
          hold_assign <= 1'b1;
          hold_cycles = 0;
          idle_cycles = 0;
        end
      end else begin
        hold_cycles++;
        idle_cycles = router_idle ? idle_cycles + 1 : 0;
        if (idle_cycles == 5) begin
          cfg_threshold <= 4'($urandom_range(8, 4));
          threshold_changes++;
        end
        if (idle_cycles >= 6) begin
          hold_assign <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Scenario runner
  // ------------------------------------------------------------------------

  task automatic defaults();
    fill_mode         = FILL_FULL;
    fill_fixed        = 4;
    edge_gap_percent  = 0;
    node_gap_percent  = 0;
    edge_start_cycle  = 0;
    scale_interval    = '{1, 1, 1, 1};
    release_delay_min = 8;
    release_delay_max = 16;
    hold_percent      = 0;
    corrupt_percent   = 0;
    stall_start       = 0;
    stall_length      = 0;
    timeout_cycles    = 200000;
    clear_nodes();
  endtask

  task automatic run(input int threshold);
    int start;
    errors_before_run = errors;
    @(negedge clk);
    cfg_threshold      = 4'(threshold);
    core_rst_n         = 1'b0;
    core_ready         = 1'b0;
    running            = 1'b0;
    repeat (8) @(negedge clk);
    desc_next          = 0;
    stream_node        = 0;
    stream_edge        = 0;
    check_node         = 0;
    check_edge         = 0;
    record_next        = 0;
    assign_next        = 0;
    release_next       = 0;
    tag_expected       = 0;
    edges_sent         = 0;
    first_accept_cycle = -1;
    last_accept_cycle  = -1;
    expect_seq_error   = 1'b0;
    expect_last_error  = 1'b0;
    staging_peak       = 0;
    queued_peak        = 0;
    threshold_changes  = 0;
    tag_waits          = 0;
    for (int k = 0; k < 4; k++) begin
      lane_forwarded[k]      = 0;
      lane_credited[k]       = 0;
      staging[k].delete();
      fifo[k].delete();
      ended[k]               = '0;
      scale_wait[k]          = 0;
      for (int d = 0; d < LANE_DELAY; d++) begin
        lane_pipe_mask[k][d] = 4'd0;
      end
    end
    for (int d = 0; d < LANE_DELAY; d++) begin
      lane_pipe_ends[d] = 4'd0;
    end
    @(negedge clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    core_ready       = 1'b1;
    start            = cycle;
    edge_start_cycle = edge_start_cycle + cycle;
    stall_start      = stall_start + cycle;
    running          = 1'b1;

    while (release_next < node_degree.size() && cycle - start < timeout_cycles) begin
      @(posedge clk);
    end
    repeat (16) @(negedge clk);
    running = 1'b0;

    if (release_next < node_degree.size()) begin
      fail($sformatf("timeout: %0d of %0d nodes released, %0d of %0d edges sent",
                     release_next, node_degree.size(), edges_sent, total_edges));
    end
    if (edges_sent != total_edges) begin
      fail($sformatf("%0d edges sent, %0d in the stream", edges_sent, total_edges));
    end
    for (int k = 0; k < 4; k++) begin
      if (u_balancer.committed[k] != 10'd0 || u_balancer.lane_queued[k] != 10'd0) begin
        fail($sformatf("lane %0d counters left at committed %0d, queued %0d", k,
                       u_balancer.committed[k], u_balancer.lane_queued[k]));
      end
    end
    if (!router_idle || head_valid || u_balancer.tags_free != 7'd64) begin
      fail("front end not empty at the end");
    end
    $display("RESULT %s %s  nodes %0d  edges %0d  cycles %0d  staging peak %0d  queued peak %0d  tag waits %0d  T changes %0d",
             scenario, (errors == errors_before_run) ? "pass" : "FAIL", node_degree.size(), total_edges,
             cycle - start, staging_peak, queued_peak, tag_waits, threshold_changes);
  endtask

  // ------------------------------------------------------------------------
  // Scenarios
  // ------------------------------------------------------------------------

  initial begin
    real rate;
    errors  = 0;
    cycle   = 0;
    running = 1'b0;

    // Beats offered from the first cycle after reset, ahead of descriptors
    scenario = "first_cycles";
    defaults();
    fill_mode        = FILL_RANDOM;
    node_gap_percent = 70;
    for (int i = 0; i < 200; i++) begin
      add_node($urandom_range(6, 0));
    end
    run(4);

    // Sustained rate
    scenario = "sustained";
    defaults();
    edge_start_cycle = 40;
    while (total_edges < 40000) begin
      add_node($urandom_range(64, 4));
    end
    run(8);
    rate = real'(edges_sent) / real'(last_accept_cycle - first_accept_cycle + 1);
    $display("FIGURE edges_per_cycle %0.4f", rate);
    if (rate < 3.99) begin
      fail($sformatf("edges per cycle %0.4f below 3.99", rate));
    end

    // Whole nodes only, lanes chosen by the counters
    scenario = "whole";
    defaults();
    edge_start_cycle = 20;
    while (total_edges < 12000) begin
      add_node($urandom_range(8, 1));
    end
    run(8);

    // Several nodes in one beat
    scenario = "small_nodes";
    defaults();
    fill_mode = FILL_RANDOM;
    for (int i = 0; i < 3000; i++) begin
      add_node($urandom_range(3, 1));
    end
    run(4);

    // Degree-0 runs
    scenario = "degree_zero";
    defaults();
    for (int r = 0; r < 40; r++) begin
      repeat ($urandom_range(150, 1)) add_node(0);
      repeat ($urandom_range(6, 1)) add_node($urandom_range(20, 1));
    end
    repeat (200) add_node(0);
    run(6);

    // Tag ring full with a beat shared by two nodes
    scenario = "tag_wrap";
    defaults();
    release_delay_min = 100;
    release_delay_max = 100;
    add_node(1);
    repeat (63) add_node(0);
    add_node(3);
    add_node(2);
    repeat (70) add_node(0);
    add_node(1);
    run(8);
    if (tag_waits == 0) begin
      fail("node B never waited for a tag");
    end

    // Split nodes over partly filled beats
    scenario = "split_partial";
    defaults();
    fill_mode = FILL_RANDOM;
    for (int i = 0; i < 800; i++) begin
      add_node($urandom_range(14, 5));
    end
    run(4);

    // Split nodes two edges a beat, then counters checked for drift
    scenario = "split_two";
    defaults();
    fill_mode  = FILL_FIXED;
    fill_fixed = 2;
    for (int i = 0; i < 600; i++) begin
      add_node($urandom_range(40, 5));
    end
    run(4);

    // Mixed traffic with gaps on both ports and slow release
    scenario = "mixed";
    defaults();
    fill_mode         = FILL_RANDOM;
    edge_gap_percent  = 20;
    node_gap_percent  = 30;
    release_delay_min = 5;
    release_delay_max = 60;
    for (int i = 0; i < 3000; i++) begin
      case ($urandom_range(3))
        0:       add_node(0);
        1:       add_node($urandom_range(8, 1));
        2:       add_node($urandom_range(24, 9));
        default: add_node($urandom_range(200, 1));
      endcase
    end
    run(5);

    // Slow lanes fill their queues to the limit
    scenario = "slow_lanes";
    defaults();
    scale_interval = '{3, 3, 3, 3};
    for (int i = 0; i < 60; i++) begin
      add_node($urandom_range(400, 100));
    end
    for (int i = 0; i < 300; i++) begin
      add_node($urandom_range(8, 1));
    end
    run(8);

    // Three slow lanes push every whole node into lane 0
    scenario = "one_lane";
    defaults();
    scale_interval = '{1, 6, 6, 6};
    for (int i = 0; i < 6; i++) begin
      add_node(400);
    end
    for (int i = 0; i < 400; i++) begin
      add_node(8);
    end
    run(8);
    if (staging_peak < 18) begin
      fail($sformatf("staging peak %0d never reached the model limit", staging_peak));
    end

    // Settings changes between nodes
    scenario = "hold";
    defaults();
    fill_mode    = FILL_RANDOM;
    hold_percent = 8;
    for (int i = 0; i < 2000; i++) begin
      add_node($urandom_range(20, 0));
    end
    run(8);

    // Results and lane 1 stalled until tags run out
    scenario = "stall";
    defaults();
    stall_start  = 300;
    stall_length = 1500;
    for (int i = 0; i < 1500; i++) begin
      add_node($urandom_range(30, 0));
    end
    run(6);

    // Sequence check and last flag differ from the degree count
    scenario = "flag_errors";
    defaults();
    fill_mode       = FILL_RANDOM;
    corrupt_percent = 5;
    for (int i = 0; i < 1500; i++) begin
      add_node($urandom_range(12, 0));
    end
    run(5);

    if (errors == 0) begin
      $display("PASS esu_front_tb");
    end else begin
      $display("FAIL esu_front_tb: %0d errors", errors);
      $error("esu_front_tb failed");
    end
    $finish;
  end

endmodule
