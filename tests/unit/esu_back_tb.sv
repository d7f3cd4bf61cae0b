// ==========================================================================
// esu_back_tb.sv  merge unit and normalizer unit testbench
// ==========================================================================

module esu_back_tb;

  import esu_back_ref_pkg::*;

  localparam int NODE_EMPTY = 0;
  localparam int NODE_WHOLE = 1;
  localparam int NODE_SPLIT = 2;

  localparam int MODE_RANDOM    = 0;
  localparam int MODE_SUSTAINED = 1;

  localparam int THRESHOLD = 8;

  // ========================================================================
  // Node records kept by the bench
  // ========================================================================

  class bench_node;
    int          kind;
    int          lane;
    logic [3:0]  mask;
    logic [23:0] id;
    int          tag;
    int          entries;
    segment_t    segment [4];
    columns_t    expected;
    int          degree;
    int          routed;
    bit          recorded;
    bit          ended;
    longint      ready_cycle [4];
  endclass

  bench_node nodes [$];

  // ========================================================================
  // Design under test
  // ========================================================================

  logic         clk = 1'b0;
  logic         core_rst_n = 1'b0;

  logic         part_valid [4];
  logic         part_ready [4];
  logic [5:0]   part_tag [4];
  logic         part_split [4];
  logic [295:0] part_data [4];
  logic         node_rec_valid;
  logic [5:0]   node_rec_tag;
  logic         node_rec_split;
  logic         node_rec_empty;
  logic [23:0]  node_rec_id;
  logic         end_valid;
  logic [5:0]   end_tag;
  logic [3:0]   end_mask;
  logic         norm_valid;
  logic         norm_ready;
  logic [23:0]  norm_id;
  logic         norm_empty;
  logic [2:0]   norm_entries;
  logic [287:0] norm_sum;
  logic         free_valid;
  logic [2:0]   free_entries;
  logic         result_valid_q;
  logic [151:0] result_data;
  logic         result_ready;

  always #1 clk = ~clk;

  esu_merge u_merge (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .part_valid     (part_valid),
    .part_ready     (part_ready),
    .part_tag       (part_tag),
    .part_split     (part_split),
    .part_data      (part_data),
    .node_rec_valid (node_rec_valid),
    .node_rec_tag   (node_rec_tag),
    .node_rec_split (node_rec_split),
    .node_rec_empty (node_rec_empty),
    .node_rec_id    (node_rec_id),
    .end_valid      (end_valid),
    .end_tag        (end_tag),
    .end_mask       (end_mask),
    .norm_valid     (norm_valid),
    .norm_ready     (norm_ready),
    .norm_id        (norm_id),
    .norm_empty     (norm_empty),
    .norm_entries   (norm_entries),
    .norm_sum       (norm_sum),
    .free_valid     (free_valid),
    .free_entries   (free_entries)
  );

  esu_normalizer u_normalizer (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .norm_valid     (norm_valid),
    .norm_ready     (norm_ready),
    .norm_id        (norm_id),
    .norm_empty     (norm_empty),
    .norm_entries   (norm_entries),
    .norm_sum       (norm_sum),
    .result_valid_q (result_valid_q),
    .result_data    (result_data),
    .result_ready   (result_ready),
    .free_valid     (free_valid),
    .free_entries   (free_entries)
  );

  // ========================================================================
  // Scenario settings
  // ========================================================================

  int     mode;
  int     record_percent;
  int     part_percent;
  int     ready_percent;
  int     delay_limit;
  bit     hold_results;

  longint cycle;
  int     errors;
  int     next_record;
  int     next_result;
  int     used_entries;
  int     used_peak;
  int     tail;
  int     free_expected [$];
  bit     free_early [$];
  int     lane_items [4][$];
  bit     presenting [4];
  int     latency_node;
  longint latency_taken;
  longint latency_seen;

  // ========================================================================
  // Random partials
  // ========================================================================

  function automatic logic [31:0] random_feature(bit extreme);
    if (extreme) begin
      return ($urandom_range(1, 0) == 1) ? 32'h7fff_ffff - 32'($urandom_range(255, 0))
                                         : 32'h8000_0000 + 32'($urandom_range(255, 0));
    end
    case ($urandom_range(5, 0))
      0:       return 32'($signed(16'($urandom())));
      1:       return 32'($signed(24'($urandom())));
      2:       return 32'($signed(2'($urandom())));
      default: return $urandom();
    endcase
  endfunction

  function automatic logic [31:0] random_weight(bit extreme);
    if (extreme) begin
      return 32'h7fff_ffff - 32'($urandom_range(255, 0));
    end
    case ($urandom_range(4, 0))
      0:       return 32'd65536 + 32'($urandom_range(65535, 0));
      1:       return ($urandom_range(1, 0) == 1) ? 32'd65536 : 32'h7fff_ffff;
      2:       return 32'd65536 + 32'($urandom_range(32'h00ff_ffff, 0));
      default: return 32'd65536 + 32'($urandom_range(32'h7ffe_ffff, 0));
    endcase
  endfunction

  function automatic segment_t random_segment(bit wide, bit extreme);
    segment_t segment;
    segment.maximum = wide ? 8'($urandom()) : 8'($signed(5'($urandom())));
    for (int i = 0; i < 8; i++) begin
      segment.acc[i] = random_feature(extreme);
    end
    segment.acc[8] = random_weight(extreme);
    return segment;
  endfunction

  // Weight sums whose reciprocal has seven trailing zeros (indices 0, 16
  // and 72), so that power-of-two features land exactly on a rounding tie.
  function automatic segment_t tie_segment();
    segment_t   segment;
    logic [7:0] index;
    int         zeros;
    case ($urandom_range(2, 0))
      0:       index = 8'd0;
      1:       index = 8'd16;
      default: index = 8'd72;
    endcase
    zeros           = $urandom_range(15, 1);
    segment.maximum = 8'($urandom());
    segment.acc[8]  = {1'b1, index, 23'($urandom())} >> zeros;
    for (int i = 0; i < 8; i++) begin
      case ($urandom_range(2, 0))
        0:       segment.acc[i] = 32'd1 << $urandom_range(30, 0);
        1:       segment.acc[i] = 32'd0 - (32'd1 << $urandom_range(31, 0));
        default: segment.acc[i] = 32'($signed(11'($urandom())));
      endcase
    end
    return segment;
  endfunction

  function automatic logic [295:0] pack_segment(segment_t segment);
    logic [295:0] data;
    data[7:0] = segment.maximum;
    for (int i = 0; i < 9; i++) begin
      data[32*i+8 +: 32] = segment.acc[i];
    end
    return data;
  endfunction

  // Expected result from the reference
  function automatic void finish_node(bench_node node);
    segment_t segments [$];
    sums_t    sums;
    if (node.kind == NODE_EMPTY) begin
      node.expected = normalize(sums, 1'b1);
      return;
    end
    if (node.kind == NODE_WHOLE) begin
      segments.push_back(node.segment[node.lane]);
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (node.mask[k]) begin
          segments.push_back(node.segment[k]);
        end
      end
    end
    sums          = merge(segments);
    node.expected = normalize(sums, 1'b0);
  endfunction

  function automatic bench_node make_node(int kind, int lane, logic [3:0] mask, bit wide, bit extreme);
    bench_node node;
    node          = new();
    node.kind     = kind;
    node.lane     = lane;
    node.mask     = mask;
    node.id       = 24'($urandom());
    node.entries  = (kind == NODE_SPLIT) ? 4 : 1;
    node.routed   = 0;
    node.recorded = 1'b0;
    node.ended    = 1'b0;
    for (int k = 0; k < 4; k++) begin
      node.segment[k]     = random_segment(wide, extreme);
      node.ready_cycle[k] = 0;
    end
    return node;
  endfunction

  function automatic void add_random_nodes(int count, int empty_percent, int whole_percent);
    int         pick;
    logic [3:0] mask;
    bench_node  node;
    for (int n = 0; n < count; n++) begin
      pick = $urandom_range(99, 0);
      if (pick < empty_percent) begin
        node = make_node(NODE_EMPTY, 0, 4'd0, 1'b0, 1'b0);
      end else if (pick < empty_percent + whole_percent) begin
        node = make_node(NODE_WHOLE, $urandom_range(3, 0), 4'd0, 1'b0, $urandom_range(19, 0) == 0);
        if ($urandom_range(4, 0) == 0) begin
          node.segment[node.lane] = tie_segment();
        end
      end else begin
        mask = 4'($urandom_range(15, 1));
        node = make_node(NODE_SPLIT, 0, mask, $urandom_range(3, 0) == 0, $urandom_range(9, 0) == 0);
      end
      finish_node(node);
      nodes.push_back(node);
    end
  endfunction

  // ========================================================================
  // Sustained workload model
  // ========================================================================

  // Lanes get edges from full beats at four a cycle, score them in six
  // cycles, accumulate one a cycle and hold at most three partials.
  typedef struct {
    int     node;
    longint arrival;
  } lane_edge_t;

  lane_edge_t lane_edges [4][$];
  int         committed [4];
  int         route_node;
  int         route_slot;
  int         end_queue [$];
  longint     edges_routed;
  longint     first_route_cycle;
  longint     last_route_cycle;
  longint     lane_stall_cycles;
  longint     store_busy_cycles;
  longint     partials_taken;
  longint     last_result_cycle;

  function automatic void add_sustained_nodes(longint edge_goal, int degree_low, int degree_high);
    longint    total;
    bench_node node;
    total = 0;
    while (total < edge_goal) begin
      node        = make_node(NODE_WHOLE, 0, 4'd0, 1'b0, 1'b0);
      node.degree = $urandom_range(degree_high, degree_low);
      if (node.degree > THRESHOLD) begin
        node.kind    = NODE_SPLIT;
        node.entries = 4;
      end
      total += longint'(node.degree);
      nodes.push_back(node);
    end
  endfunction

  function automatic int least_committed();
    int best;
    best = 0;
    for (int k = 1; k < 4; k++) begin
      if (committed[k] < committed[best]) begin
        best = k;
      end
    end
    return best;
  endfunction

  function automatic void route_beat();
    bench_node node;
    int        lane;
    while (route_slot < 4 && route_node < nodes.size()) begin
      node = nodes[route_node];
      if (!node.recorded) begin
        break;
      end
      lane = (node.kind == NODE_SPLIT) ? route_slot : node.lane;
      if (lane_edges[lane].size() > 512) begin
        break;
      end
      lane_edges[lane].push_back('{node: route_node, arrival: cycle});
      if (node.kind == NODE_SPLIT) begin
        committed[lane]++;
        node.mask[lane] = 1'b1;
      end
      if (edges_routed == 0) begin
        first_route_cycle = cycle;
      end
      edges_routed++;
      last_route_cycle = cycle;
      node.routed++;
      route_slot++;
      if (node.routed == node.degree) begin
        if (node.kind == NODE_SPLIT) begin
          end_queue.push_back(route_node);
        end
        route_node++;
      end
    end
    if (route_slot == 4) begin
      route_slot = 0;
    end
  endfunction

  function automatic void run_lanes();
    lane_edge_t edge_now;
    bench_node  node;
    bit         same_next;
    for (int k = 0; k < 4; k++) begin
      if (lane_edges[k].size() == 0) begin
        continue;
      end
      edge_now = lane_edges[k][0];
      if (edge_now.arrival + 6 > cycle) begin
        continue;
      end
      node      = nodes[edge_now.node];
      same_next = lane_edges[k].size() > 1 && lane_edges[k][1].node == edge_now.node;
      if (!same_next && node.routed != node.degree) begin
        continue;
      end
      if (lane_items[k].size() >= 3) begin
        lane_stall_cycles++;
        continue;
      end
      void'(lane_edges[k].pop_front());
      committed[k]--;
      if (!same_next) begin
        node.ready_cycle[k] = cycle + 2;
        lane_items[k].push_back(edge_now.node);
      end
    end
  endfunction

  // ========================================================================
  // Cycle process
  // ========================================================================

  function automatic void check_result();
    bench_node    node;
    logic [151:0] expected;
    if (next_result >= nodes.size()) begin
      $error("result without a node");
      errors++;
      return;
    end
    node           = nodes[next_result];
    expected[23:0] = node.id;
    for (int j = 0; j < 8; j++) begin
      expected[16*j+24 +: 16] = node.expected[j];
    end
    if (result_data !== expected) begin
      errors++;
      if (errors <= 10) begin
        $error("node %0d kind %0d mask %b: result %h, expected %h",
               next_result, node.kind, node.mask, result_data, expected);
      end
    end
    // Half the frees are counted at delivery, as a balancer would that
    // reuses entries in the cycle of free_valid
    free_expected.push_back(node.entries);
    free_early.push_back($urandom_range(1, 0) == 1);
    if (free_early[$]) begin
      used_entries -= node.entries;
    end
    next_result++;
    last_result_cycle = cycle;
  endfunction

  function automatic bit partial_ready(int lane, bench_node node);
    if (node.ready_cycle[lane] > cycle) begin
      return 1'b0;
    end
    return node.kind != NODE_SPLIT || node.ended;
  endfunction

  task automatic present_partial(int lane);
    bench_node node;
    node = nodes[lane_items[lane][0]];
    presenting[lane]  = 1'b1;
    part_valid[lane] <= 1'b1;
    part_split[lane] <= node.kind == NODE_SPLIT;
    part_tag[lane]   <= 6'(node.tag + ((node.kind == NODE_SPLIT) ? lane : 0));
    part_data[lane]  <= pack_segment(node.segment[lane]);
  endtask

  task automatic issue_record();
    bench_node node;
    node_rec_valid <= 1'b0;
    if (next_record >= nodes.size()) begin
      return;
    end
    node = nodes[next_record];
    if (used_entries + node.entries > 64) begin
      return;
    end
    if ($urandom_range(99, 0) >= record_percent) begin
      return;
    end
    if (mode == MODE_SUSTAINED && node.kind == NODE_WHOLE) begin
      node.lane = least_committed();
      committed[node.lane] += node.degree;
      finish_node(node);
    end
    node.tag          = tail;
    node.recorded     = 1'b1;
    tail              = (tail + node.entries) % 64;
    used_entries     += node.entries;
    if (used_entries > used_peak) begin
      used_peak = used_entries;
    end
    node_rec_valid <= 1'b1;
    node_rec_tag   <= 6'(node.tag);
    node_rec_split <= node.kind == NODE_SPLIT;
    node_rec_empty <= node.kind == NODE_EMPTY;
    node_rec_id    <= node.id;
    if (mode == MODE_RANDOM) begin
      for (int k = 0; k < 4; k++) begin
        if ((node.kind == NODE_WHOLE && node.lane == k) || (node.kind == NODE_SPLIT && node.mask[k])) begin
          node.ready_cycle[k] = cycle + 1 + longint'($urandom_range(delay_limit, 0));
          lane_items[k].push_back(next_record);
        end
      end
      if (node.kind == NODE_SPLIT) begin
        end_queue.push_back(next_record);
      end
    end
    next_record++;
  endtask

  task automatic issue_end();
    bench_node node;
    end_valid <= 1'b0;
    if (end_queue.size() == 0) begin
      return;
    end
    node = nodes[end_queue[0]];
    if (mode == MODE_RANDOM && $urandom_range(3, 0) == 0) begin
      return;
    end
    if (mode == MODE_SUSTAINED) begin
      finish_node(node);
    end
    node.ended = 1'b1;
    end_valid <= 1'b1;
    end_tag   <= 6'(node.tag);
    end_mask  <= node.mask;
    void'(end_queue.pop_front());
  endtask

  always @(posedge clk) begin
    if (!core_rst_n) begin
      for (int k = 0; k < 4; k++) begin
        part_valid[k] <= 1'b0;
      end
      node_rec_valid <= 1'b0;
      end_valid      <= 1'b0;
    end else begin
      cycle++;

      // Transfers of this edge
      for (int k = 0; k < 4; k++) begin
        if (part_valid[k] && part_ready[k]) begin
          if (lane_items[k][0] == latency_node) begin
            latency_taken = cycle;
          end
          presenting[k] = 1'b0;
          void'(lane_items[k].pop_front());
          partials_taken++;
        end
      end
      if (result_valid_q && latency_taken >= 0 && latency_seen < 0) begin
        latency_seen = cycle;
      end
      if (result_valid_q && result_ready) begin
        check_result();
      end
      if (free_valid) begin
        if (free_expected.size() == 0 || free_expected[0] != int'(free_entries)) begin
          $error("free_entries %0d does not match the delivered node", free_entries);
          errors++;
        end else begin
          if (!free_early[0]) begin
            used_entries -= int'(free_entries);
          end
          void'(free_expected.pop_front());
          void'(free_early.pop_front());
        end
      end
      if (u_merge.store_enable) begin
        store_busy_cycles++;
      end

      // Stimulus for the next cycle
      if (mode == MODE_SUSTAINED) begin
        run_lanes();
      end
      issue_end();
      issue_record();
      if (mode == MODE_SUSTAINED) begin
        route_beat();
      end
      for (int k = 0; k < 4; k++) begin
        if (!presenting[k]) begin
          part_valid[k] <= 1'b0;
          if (lane_items[k].size() > 0 && partial_ready(k, nodes[lane_items[k][0]])
              && $urandom_range(99, 0) < part_percent) begin
            present_partial(k);
          end
        end
      end
      result_ready <= !hold_results && $urandom_range(99, 0) < ready_percent;
    end
  end

  // ========================================================================
  // Checks on the design state
  // ========================================================================

  // Ready must not follow valid, and control outputs are never unknown
  always @(posedge clk) begin
    if (core_rst_n) begin
      if ($isunknown({norm_valid, norm_ready, result_valid_q, free_valid})) begin
        $error("control output unknown");
        errors++;
      end
      for (int k = 0; k < 4; k++) begin
        if (part_ready[k] !== (~u_merge.intake_valid[k] | u_merge.intake_consumed[k])) begin
          $error("part_ready of lane %0d follows more than the intake state", k);
          errors++;
        end
      end
      if (u_merge.add_move && u_merge.add_last && u_merge.out_valid && !u_merge.out_take) begin
        $error("merge output overwritten");
        errors++;
      end
      if (u_merge.buffer_load && u_merge.buffer_valid) begin
        $error("write buffer overrun");
        errors++;
      end
    end
  end

  // ========================================================================
  // Coverage
  // ========================================================================

  longint cover_bypass;
  longint cover_direct_empty;
  longint cover_engine_empty;
  longint cover_engine_whole;
  longint cover_reads;
  longint cover_writes;
  longint cover_held;
  longint cover_stall;
  longint cover_parked;
  longint cover_forwarded;
  longint cover_freed_early;
  longint cover_freed_late;
  longint cover_lanes [5];

  always @(posedge clk) begin
    if (core_rst_n) begin
      cover_bypass       += longint'(u_merge.direct_take && u_merge.direct_bypass);
      cover_direct_empty += longint'(u_merge.direct_take && u_merge.direct_empty);
      cover_engine_empty += longint'(u_merge.load && u_merge.head_empty);
      cover_engine_whole += longint'(u_merge.load && !u_merge.head_empty && !u_merge.head_split);
      cover_reads        += longint'(u_merge.read_grant);
      cover_writes       += longint'(u_merge.write_grant);
      cover_stall        += longint'(u_merge.engine_stall);
      cover_held         += longint'(u_merge.engine_stall && u_merge.select_valid
                                     && u_merge.select_from_memory && !u_merge.select_held);
      cover_parked       += longint'(u_merge.buffer_load);
      cover_forwarded    += longint'(u_merge.held_forward);
      for (int k = 0; k < 4; k++) begin
        cover_freed_early += longint'(u_merge.intake_consumed[k] && u_merge.engine_stall);
        cover_freed_late  += longint'(u_merge.intake_consumed[k] && u_merge.consume_late[k]);
      end
      if (u_merge.load && u_merge.head_split) begin
        cover_lanes[$countones(u_merge.head_lanes)]++;
      end
    end
  end

  task automatic report_cover(string name, longint count);
    $display("COVER %s %0d", name, count);
    if (count == 0) begin
      $error("%s never seen", name);
      errors++;
    end
  endtask

  // ========================================================================
  // Phases
  // ========================================================================

  task automatic wait_all(string name, longint limit);
    longint start;
    start = cycle;
    while (next_result < nodes.size()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        $error("%s: timeout with %0d of %0d results", name, next_result, nodes.size());
        errors++;
        break;
      end
    end
    repeat (10) @(posedge clk);
    $display("%s: %0d nodes done, %0d errors, entries in use peak %0d", name, nodes.size(), errors, used_peak);
  endtask

  task automatic set_random(int records, int parts, int readies, int delays);
    mode           = MODE_RANDOM;
    record_percent = records;
    part_percent   = parts;
    ready_percent  = readies;
    delay_limit    = delays;
    hold_results   = 1'b0;
  endtask

  // Reset in mid-traffic drops every node in flight. The bench forgets them
  // too, and the next records start at entry 0 in the first cycle after
  // the reset.
  task automatic reset_run();
    set_random(80, 80, 70, 20);
    add_random_nodes(600, 15, 35);
    repeat ($urandom_range(600, 200)) @(posedge clk);
    core_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    nodes = nodes[0:next_result - 1];
    for (int k = 0; k < 4; k++) begin
      lane_items[k].delete();
      presenting[k] = 1'b0;
    end
    end_queue.delete();
    free_expected.delete();
    free_early.delete();
    used_entries = 0;
    tail         = 0;
    next_record  = nodes.size();
    set_random(100, 100, 100, 0);
    add_random_nodes(300, 15, 35);
    core_rst_n = 1'b1;
    wait_all("reset", 20000);
  endtask

  // The count starts at the edge that loads the intake register and ends at
  // the edge that loads the result register.
  task automatic latency_run();
    bench_node node;
    set_random(100, 100, 100, 0);
    node = make_node(NODE_WHOLE, 2, 4'd0, 1'b0, 1'b0);
    finish_node(node);
    latency_node  = nodes.size();
    latency_taken = -1;
    latency_seen  = -1;
    nodes.push_back(node);
    wait_all("latency", 100);
    $display("FIGURE bypass_latency_edges %0d", latency_seen - latency_taken);
    if (latency_seen - latency_taken != 5) begin
      $error("whole-node bypass takes %0d edges, expected 5", latency_seen - latency_taken);
      errors++;
    end
    latency_node = -1;
  endtask

  task automatic degree_zero_run();
    bench_node node;
    set_random(100, 100, 100, 2);
    node = make_node(NODE_WHOLE, 0, 4'd0, 1'b0, 1'b0);
    finish_node(node);
    nodes.push_back(node);
    for (int n = 0; n < 63; n++) begin
      node = make_node(NODE_EMPTY, 0, 4'd0, 1'b0, 1'b0);
      finish_node(node);
      nodes.push_back(node);
    end
    node = make_node(NODE_WHOLE, 3, 4'd0, 1'b0, 1'b0);
    finish_node(node);
    nodes.push_back(node);
    add_random_nodes(400, 60, 20);
    wait_all("degree_zero", 20000);
  endtask

  task automatic full_store_run();
    set_random(100, 90, 100, 20);
    hold_results = 1'b1;
    add_random_nodes(300, 5, 45);
    repeat (400) @(posedge clk);
    $display("full_store: %0d entries in use while results are held", used_entries);
    if (used_entries < 61) begin
      $error("store did not fill: %0d entries", used_entries);
      errors++;
    end
    hold_results = 1'b0;
    ready_percent = 50;
    wait_all("full_store", 40000);
  endtask

  task automatic sustained_run(string name, int degree_low, int degree_high, longint edge_goal);
    longint start_cycle;
    longint start_busy;
    longint start_partials;
    real    rate;
    mode              = MODE_SUSTAINED;
    record_percent    = 100;
    part_percent      = 100;
    ready_percent     = 100;
    hold_results      = 1'b0;
    route_node        = nodes.size();
    route_slot        = 0;
    edges_routed      = 0;
    lane_stall_cycles = 0;
    for (int k = 0; k < 4; k++) begin
      committed[k] = 0;
    end
    add_sustained_nodes(edge_goal, degree_low, degree_high);
    start_cycle    = cycle;
    start_busy     = store_busy_cycles;
    start_partials = partials_taken;
    wait_all(name, 40000);
    rate = real'(edges_routed) / real'(last_route_cycle - first_route_cycle + 1);
    $display("FIGURE %s_edges_per_cycle %0.3f", name, rate);
    $display("FIGURE %s_edges_per_cycle_to_last_result %0.3f", name,
             real'(edges_routed) / real'(last_result_cycle - first_route_cycle + 1));
    $display("FIGURE %s_store_busy %0.3f", name,
             real'(store_busy_cycles - start_busy) / real'(last_result_cycle - start_cycle));
    $display("FIGURE %s_partials_per_cycle %0.3f", name,
             real'(partials_taken - start_partials) / real'(last_result_cycle - start_cycle));
    $display("FIGURE %s_lane_stall_cycles %0d", name, lane_stall_cycles);
    if (rate < 3.99) begin
      $error("sustained rate %0.3f below 3.99", rate);
      errors++;
    end
  endtask

  initial begin
    errors             = 0;
    cycle              = 0;
    next_record        = 0;
    next_result        = 0;
    used_entries       = 0;
    used_peak          = 0;
    tail               = 0;
    store_busy_cycles  = 0;
    partials_taken     = 0;
    latency_node       = -1;
    latency_taken      = -1;
    latency_seen       = -1;
    cover_bypass       = 0;
    cover_direct_empty = 0;
    cover_engine_empty = 0;
    cover_engine_whole = 0;
    cover_reads        = 0;
    cover_writes       = 0;
    cover_held         = 0;
    cover_stall        = 0;
    cover_parked       = 0;
    cover_forwarded    = 0;
    cover_freed_early  = 0;
    cover_freed_late   = 0;
    result_ready       = 1'b0;
    for (int n = 0; n < 5; n++) begin
      cover_lanes[n] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      presenting[k] = 1'b0;
      part_valid[k] = 1'b0;
    end

    set_random(100, 100, 100, 0);
    repeat (4) @(posedge clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge clk);

    latency_run();

    set_random(60, 80, 70, 40);
    add_random_nodes(3000, 15, 35);
    wait_all("random", 200000);

    // Records arrive slowly, so the head often waits at the tail of the
    // engine for the next record
    set_random(15, 100, 90, 3);
    add_random_nodes(1000, 30, 40);
    wait_all("trickle", 100000);

    reset_run();
    degree_zero_run();
    full_store_run();

    set_random(90, 30, 20, 60);
    add_random_nodes(800, 10, 40);
    wait_all("backpressure", 200000);

    sustained_run("sustained", 4, 64, 32768);
    sustained_run("small_whole", 4, 8, 8192);
    sustained_run("degree_four", 4, 4, 8192);

    report_cover("whole_bypass", cover_bypass);
    report_cover("empty_direct", cover_direct_empty);
    report_cover("empty_in_engine", cover_engine_empty);
    report_cover("whole_in_engine", cover_engine_whole);
    report_cover("store_reads", cover_reads);
    report_cover("store_writes", cover_writes);
    report_cover("engine_stall_cycles", cover_stall);
    report_cover("read_word_held", cover_held);
    report_cover("write_parked", cover_parked);
    report_cover("parked_word_read", cover_forwarded);
    report_cover("intake_freed_in_stall", cover_freed_early);
    report_cover("intake_freed_late", cover_freed_late);
    for (int n = 1; n <= 4; n++) begin
      report_cover($sformatf("split_lanes_%0d", n), cover_lanes[n]);
    end

    if (errors == 0) begin
      $display("PASS esu_back_tb, %0d nodes", nodes.size());
      $finish;
    end else begin
      $fatal(1, "FAIL esu_back_tb, %0d errors", errors);
    end
  end

endmodule
