# ==========================================================================
# late_bench.patch  bench cases and assignment probe of the rule
# ==========================================================================

--- a/tb/esu_tb.sv
+++ b/tb/esu_tb.sv
@@ -8,6 +8,7 @@
 
   import esu_ref_pkg::*;
   import esu_tb_random_pkg::*;
+  import esu_tb_probe_pkg::*;
 
   localparam logic [8:0] ADDRESS_SETTINGS = 9'h000;
   localparam logic [8:0] ADDRESS_STATUS   = 9'h001;
@@ -198,6 +199,11 @@
   node_t        nodes[$];
   longint       node_result_cycle[$];
   logic [151:0] node_result_data[$];
+  int           node_expect_flags[$];
+  int           node_expect_split[$];
+  int           node_expect_lane[$];
+  bit           node_full[$];
+  bit           node_full_taken[$];
 
   logic [127:0] edge_features[$];
   logic [15:0]  edge_source[$];
@@ -254,6 +260,11 @@
     nodes.push_back(node);
     node_result_cycle.push_back(-1);
     node_result_data.push_back('x);
+    node_expect_flags.push_back(-1);
+    node_expect_split.push_back(-1);
+    node_expect_lane.push_back(-1);
+    node_full.push_back(1'b0);
+    node_full_taken.push_back(1'b0);
     descriptors.push_back(index);
     descriptor_gap.push_back(gap);
     expected.push_back(index);
@@ -284,6 +295,11 @@
     nodes.push_back(node);
     node_result_cycle.push_back(-1);
     node_result_data.push_back('x);
+    node_expect_flags.push_back(-1);
+    node_expect_split.push_back(-1);
+    node_expect_lane.push_back(-1);
+    node_full.push_back(1'b0);
+    node_full_taken.push_back(1'b0);
     descriptors.push_back(index);
     descriptor_gap.push_back(0);
     expected.push_back(index);
@@ -353,12 +369,85 @@
     node_state_t state;
     node_t       node;
     node = nodes[index];
+    state = node_open(settings, 24'(node.degree), node.destination, node_full_taken[index]);
+    for (int e = node.first_edge; e < node.first_edge + node.degree; e++)
+      state = node_edge(state, edge_slot[e], edge_source[e], edge_features[e]);
+    return node_result(state, node.id);
+  endfunction
+
+  // The model's result with the split given
+  function automatic logic [151:0] model_split(int index, logic [31:0] settings, logic split);
+    node_state_t state;
+    node_t       node;
+    node = nodes[index];
     state = node_open(settings, 24'(node.degree), node.destination);
+    state.split = split;
     for (int e = node.first_edge; e < node.first_edge + node.degree; e++)
       state = node_edge(state, edge_slot[e], edge_source[e], edge_features[e]);
     return node_result(state, node.id);
   endfunction
 
+  // Assignment records
+  // Without the probe the model takes the flags that the case built. With
+  // it, each take is judged against the rule on the registered flags and
+  // the committed counts that the balancer saw, and those flags go to the
+  // model.
+  int          assignments_checked;
+  int          assignment_errors;
+  int          rule_whole_nodes;
+  assignment_t node_record[int];
+
+  function automatic void assignment_fail(string message);
+    assignment_errors++;
+    fail(message);
+  endfunction
+
+  function automatic void check_assignment(int index);
+    node_t       node;
+    assignment_t record;
+    int          found;
+    logic        full;
+    logic        split;
+    node = nodes[index];
+    node_full_taken[index] = node_full[index];
+    if (!probe_bound || node.degree == 0) return;
+    found = -1;
+    foreach (assignments[i]) begin
+      if (assignments[i].id == node.id) begin
+        found = i;
+        break;
+      end
+    end
+    if (found < 0) begin
+      assignment_fail($sformatf("node %0d (id %h) has no assignment record", node.number, node.id));
+      return;
+    end
+    record = assignments[found];
+    assignments.delete(found);
+    node_record[index] = record;
+    assignments_checked++;
+    full = record.over_half == 4'hF;
+    node_full_taken[index] = full;
+    split = split_decision(record.degree, record.threshold, record.keep_whole, full);
+    if (!split && record.degree > 24'(record.threshold)) rule_whole_nodes++;
+    if (record.degree != 24'(node.degree) || record.split !== split)
+      assignment_fail($sformatf("node %0d (degree %0d, T %0d, keep_whole %b, flags %b) taken %s, the rule gives %s",
+                                node.number, node.degree, record.threshold, record.keep_whole, record.over_half,
+                                record.split ? "split" : "whole", split ? "split" : "whole"));
+    if (!split && record.lane !== shortest_lane(record.committed))
+      assignment_fail($sformatf("node %0d whole in lane %0d, committed counts %0d %0d %0d %0d", node.number, record.lane,
+                                record.committed[0], record.committed[1], record.committed[2], record.committed[3]));
+    if (node_expect_flags[index] >= 0 && record.over_half !== 4'(node_expect_flags[index]))
+      assignment_fail($sformatf("node %0d taken with flags %b, the case built %b", node.number, record.over_half,
+                                4'(node_expect_flags[index])));
+    if (node_expect_split[index] >= 0 && record.split !== node_expect_split[index][0])
+      assignment_fail($sformatf("node %0d taken %s, the case expects %s", node.number, record.split ? "split" : "whole",
+                                node_expect_split[index] == 1 ? "split" : "whole"));
+    if (node_expect_lane[index] >= 0 && !record.split && record.lane !== 2'(node_expect_lane[index]))
+      assignment_fail($sformatf("node %0d whole in lane %0d, the case expects lane %0d", node.number, record.lane,
+                                node_expect_lane[index]));
+  endfunction
+
   // Names the settings, if any, under which the model gives `got`: every word
   // seen in this run, and each threshold paired with each slope.
   function automatic string diagnose(int index, logic [151:0] got);
@@ -389,6 +478,7 @@
     node_result_cycle[index] = at_cycle;
     node_result_data[index] = got;
     results_checked++;
+    check_assignment(index);
 
     match = -1;
     previous = 'x;
@@ -791,10 +881,12 @@
     rst_n = 1'b1;
   endtask
 
-  // With `first_access`, a SETTINGS read is registered at the first ring edge
-  // at which the ring node is out of reset (the third after the pin rises),
-  // and its response is checked.
-  task automatic ring_reset(input bit first_access);
+  // With `first_access`, a SETTINGS read, or with `first_write` a write of
+  // `first_word`, is registered at the first ring edge at which the ring node
+  // is out of reset (the third after the pin rises), and its response is
+  // checked.
+  task automatic ring_reset(input bit first_access, input bit first_write = 1'b0,
+                            input logic [31:0] first_word = 32'd0);
     ring_request_t request;
     @(negedge ring_clk);
     ring_rst_n = 1'b0;
@@ -805,13 +897,13 @@
     ring_rst_n = 1'b1;
     if (first_access) begin
       @(negedge ring_clk);
-      request.flit = {1'b0, 1'b0, ring_node_id, ADDRESS_SETTINGS, 32'd0};
+      request.flit = {first_write, 1'b0, ring_node_id, ADDRESS_SETTINGS, first_write ? first_word : 32'd0};
       request.serial = ring_serial++;
       ring_requests.push_back(request);
       repeat (3) @(negedge ring_clk);
       first_flit_checks++;
       if (!(ring_reply_state.exists(request.serial) && ring_reply_state[request.serial] == 1
-            && ring_reply_data[request.serial] == DEFAULT_SETTINGS))
+            && ring_reply_data[request.serial] == (first_write ? first_word : DEFAULT_SETTINGS)))
         first_flit_failures++;
     end
   endtask
@@ -1468,6 +1560,379 @@
   endtask
 
   // ==========================================================================
+  // Whole-node rule
+  // ==========================================================================
+
+  localparam logic [15:0] SHAPE_HIGH_SOURCE = 16'h4188;
+  localparam int          STALL_BLOCKERS    = 2;
+  localparam int          STALL_SEGMENTS    = 3;
+
+  bit late_probe_noted;
+  int shadow_committed[4];
+
+  // SETTINGS with the default slope, threshold T and keep_whole
+  function automatic logic [31:0] rule_word(int threshold, bit keep);
+    return {DEFAULT_SETTINGS[31:16], 11'd0, keep, 4'(threshold)};
+  endfunction
+
+  task automatic set_rule(input int threshold, input bit keep);
+    write_settings(rule_word(threshold, keep), "");
+  endtask
+
+  // Waits until every beat and descriptor offered so far is accepted, then
+  // long enough for the router to forward the last beat and for the flags
+  // to follow.
+  task automatic wait_offered(input int limit, input string what);
+    for (int waited = 0; beat_next != beats.size() || descriptor_next != descriptors.size(); waited++) begin
+      if (waited > limit) begin
+        fail($sformatf("%s: stimulus not taken after %0d cycles: beats %0d of %0d, descriptors %0d of %0d",
+                       what, limit, beat_next, beats.size(), descriptor_next, descriptors.size()));
+        finish_run();
+      end
+      @(negedge clk);
+    end
+    repeat (24) @(negedge clk);
+  endtask
+
+  // Node data whose whole and split results differ, so that the result port
+  // shows which way the node went. The edges other than the one at score 17
+  // carry 1.0 in column 0, and a lane sums them before or after the shift
+  // by 17 depending on the split. The score-17 edge comes last or first,
+  // whichever separates the two results at this degree.
+  function automatic void shape_node(int index, int first_slot, logic [31:0] settings);
+    int           degree;
+    int           high;
+    int           e;
+    logic [127:0] row;
+    degree = nodes[index].degree;
+    nodes[index].destination = 16'h0000;
+    for (int pattern = 0; pattern < 4; pattern++) begin
+      high = pattern % 2 == 0 ? degree - 1 : 0;
+      for (int i = 0; i < degree; i++) begin
+        e = nodes[index].first_edge + i;
+        row = random_row();
+        row[31:0] = i == high ? 32'h3F80_0000 : 32'h0000_3F80;
+        edge_source[e] = i == high ? SHAPE_HIGH_SOURCE : 16'h0000;
+        edge_features[e] = row;
+        edge_slot[e] = 2'((first_slot + i) % 4);
+      end
+      if (model_split(index, settings, 1'b0) !== model_split(index, settings, 1'b1)) return;
+    end
+    fail($sformatf("no node data of degree %0d separates the whole and split results", degree));
+  endfunction
+
+  // A node of the rule's cases, with the flags and split that the case
+  // expects at its take (-1 where any will do). A whole node's lane follows
+  // from the case's own count of committed edges, to which a split node adds
+  // its edges slot by slot.
+  function automatic int add_rule_node(int degree, int flags, int split, int first_slot = 0, int gap = 0);
+    int index;
+    int lane;
+    index = add_node(degree, gap);
+    node_expect_flags[index] = flags;
+    node_full[index] = flags == 15;
+    node_expect_split[index] = split;
+    if (degree > 0 && split == 0) begin
+      lane = 0;
+      for (int k = 1; k < 4; k++) if (shadow_committed[k] < shadow_committed[lane]) lane = k;
+      node_expect_lane[index] = lane;
+      shadow_committed[lane] += degree;
+    end
+    if (split == 1) for (int i = 0; i < degree; i++) shadow_committed[(first_slot + i) % 4]++;
+    if (degree > 0) shape_node(index, first_slot, ring_settings);
+    return index;
+  endfunction
+
+  // Holds results back until every lane stops with an empty queue. Two
+  // split nodes fill the result register and the normalizer. The head node's
+  // beats follow only then, so that every lane's segment of it reaches the
+  // merge unit while it waits at the head and stays in the lane's intake.
+  // Three more segments fill each lane's partial queue, and the lane stops
+  // having taken every edge it was sent.
+  task automatic stall_lanes();
+    result_hold_low = 1'b1;
+    for (int n = 0; n < STALL_BLOCKERS; n++) begin
+      void'(add_node(16));
+      pack_all(4);
+    end
+    void'(add_node(16));
+    wait_offered(2000, "nodes ahead of the head");
+    repeat (200) @(negedge clk);
+    pack_all(4);
+    for (int n = 0; n < STALL_SEGMENTS; n++) begin
+      void'(add_node(16));
+      pack_all(4);
+    end
+    wait_offered(2000, "lane stall");
+    repeat (100) @(negedge clk);
+    for (int k = 0; k < 4; k++) shadow_committed[k] = 0;
+    if (probe_bound && queued_now != '0)
+      fail($sformatf("lanes stopped with queued counts %0d %0d %0d %0d, expected none",
+                     queued_now[0], queued_now[1], queued_now[2], queued_now[3]));
+  endtask
+
+  // One split node of 4n edges in full beats adds n to every stopped lane
+  task automatic fill_queues(input int per_lane);
+    void'(add_node(4 * per_lane));
+    pack_all(4);
+    wait_offered(4000, "queue fill");
+    for (int k = 0; k < 4; k++) shadow_committed[k] += per_lane;
+  endtask
+
+  task automatic release_results(input string what);
+    result_hold_low = 1'b0;
+    wait_idle(20000, what);
+  endtask
+
+  // Judges a case's marked nodes once their results are in. The result of
+  // each must match the model under the expected split and differ from the
+  // other, and with the probe bound the flags, split and lane of each take
+  // were checked as the result arrived.
+  task automatic check_rule_nodes(input string check, input int first, input string summary);
+    int    shown;
+    int    marked;
+    bit    expected_split;
+    string detail;
+    detail = summary;
+    shown = 0;
+    marked = 0;
+    for (int index = first; index < nodes.size(); index++) begin
+      if (node_expect_split[index] < 0 || nodes[index].degree == 0) continue;
+      marked++;
+      expected_split = node_expect_split[index] == 1;
+      if (node_result_cycle[index] >= 0
+          && model_split(index, epochs[floor_epoch], expected_split) === node_result_data[index]
+          && model_split(index, epochs[floor_epoch], !expected_split) !== node_result_data[index])
+        shown++;
+    end
+    if (!probe_bound && !late_probe_noted)
+      $display("NOTE no assignment probe is bound, so flags and lanes are not checked in this run");
+    late_probe_noted = 1'b1;
+    if (probe_bound) detail = $sformatf("%s; %0d takes at odds with the rule or the case", detail, assignment_errors);
+    named_check(check, mismatches == 0 && assignment_errors == 0 && shown == marked && marked > 0,
+                $sformatf("%s; %0d of %0d decisions shown on the result port", detail, shown, marked));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Cases
+  // --------------------------------------------------------------------------
+
+  // Every queue over 256. Degrees 2T - 1 and T + 1 go whole to the shortest
+  // queue, 2T is split, T and 0 keep their usual handling.
+  task automatic test_late_whole();
+    int threshold;
+    int first;
+    int degrees[7];
+    for (int pass = 0; pass < 2; pass++) begin
+      threshold = pass == 0 ? 8 : 4;
+      degrees = '{2 * threshold - 1, 2 * threshold, threshold + 1, threshold, 0, 2 * threshold - 2, threshold + 1};
+      set_rule(threshold, 1'b1);
+      first = nodes.size();
+      stall_lanes();
+      fill_queues(300);
+      foreach (degrees[n]) begin
+        void'(add_rule_node(degrees[n], 15, degrees[n] >= 2 * threshold ? 1 : 0));
+        pack_all(4);
+        wait_offered(2000, "whole node under the rule");
+      end
+      release_results("whole nodes under the rule");
+      check_rule_nodes($sformatf("late_whole_t%0d", threshold), first,
+                       $sformatf("T = %0d with every queue over 256: degrees %0d, %0d and %0d whole, %0d split",
+                                 threshold, 2 * threshold - 1, 2 * threshold - 2, threshold + 1, 2 * threshold));
+    end
+  endtask
+
+  // Lane 3 at exactly 256 with the others above: split. One edge later every
+  // queue is over 256 and the same degree goes whole to lane 3.
+  task automatic test_late_exact_half();
+    int threshold;
+    int first;
+    int below;
+    int above;
+    for (int pass = 0; pass < 2; pass++) begin
+      threshold = pass == 0 ? 8 : 4;
+      set_rule(threshold, 1'b1);
+      first = nodes.size();
+      stall_lanes();
+      fill_queues(256);
+      void'(add_node(30));
+      pack_all(3);
+      for (int k = 0; k < 3; k++) shadow_committed[k] += 10;
+      wait_offered(2000, "three lanes above 256");
+      below = add_rule_node(2 * threshold - 1, 7, 1);
+      pack_all(4);
+      wait_offered(2000, "node beside a queue at 256");
+      above = add_rule_node(2 * threshold - 1, 15, 0);
+      pack_all(4);
+      wait_offered(2000, "node with every queue over 256");
+      release_results("queue at exactly 256");
+      check_rule_nodes($sformatf("late_exact_half_t%0d", threshold), first,
+                       $sformatf("T = %0d: degree %0d split with lane 3 at 256, then whole in lane 3",
+                                 threshold, 2 * threshold - 1));
+      if (probe_bound)
+        named_check($sformatf("late_exact_half_counts_t%0d", threshold),
+                    node_record.exists(below) && node_record.exists(above)
+                    && node_record[below].queued == {10'd256, 10'd266, 10'd266, 10'd266}
+                    && node_record[above].queued[3] > 10'd256 && node_record[above].lane == 2'd3,
+                    $sformatf("queued counts at the two takes: %0d %0d %0d %0d, then %0d %0d %0d %0d",
+                              node_record[below].queued[0], node_record[below].queued[1],
+                              node_record[below].queued[2], node_record[below].queued[3],
+                              node_record[above].queued[0], node_record[above].queued[1],
+                              node_record[above].queued[2], node_record[above].queued[3]));
+    end
+  endtask
+
+  // Equal counts go to the lowest lane: eight nodes of 2T - 1 take lanes 0 to
+  // 3 twice over, then mixed degrees follow the least committed count.
+  task automatic test_late_ties();
+    int threshold;
+    int first;
+    for (int pass = 0; pass < 2; pass++) begin
+      threshold = pass == 0 ? 8 : 4;
+      set_rule(threshold, 1'b1);
+      first = nodes.size();
+      stall_lanes();
+      fill_queues(300);
+      for (int n = 0; n < 16; n++) begin
+        void'(add_rule_node(n < 8 ? 2 * threshold - 1 : random_range(threshold + 1, 2 * threshold - 1), 15, 0));
+        pack_all(4);
+      end
+      wait_offered(4000, "tied lanes");
+      release_results("tied lanes");
+      check_rule_nodes($sformatf("late_ties_t%0d", threshold), first,
+                       $sformatf("T = %0d: 16 whole nodes over tied and untied counts", threshold));
+    end
+  endtask
+
+  // keep_whole written in traffic. With the queues over 256 the nodes go
+  // whole or split by the bit in force at each take; with results flowing
+  // the queues stay low and every node keeps its usual split. The writes
+  // land in mid-node and between nodes, as beats hold node boundaries at
+  // every slot.
+  task automatic test_late_toggle();
+    int slot;
+    bit keep;
+    int index;
+    int writes;
+    set_rule(8, 1'b1);
+    writes = 0;
+    keep = 1'b1;
+    for (int phase = 0; phase < 2; phase++) begin
+      if (phase == 0) begin
+        stall_lanes();
+        fill_queues(300);
+      end
+      slot = 0;
+      fork
+        begin
+          for (int n = 0; n < (phase == 0 ? 10 : 40); n++) begin
+            index = add_rule_node(random_range(9, 15), phase == 0 ? 15 : 0, -1, slot, random_range(10, 60));
+            slot = (slot + nodes[index].degree) % 4;
+          end
+          pack_all(4);
+        end
+        begin
+          for (int change = 0; change < 6; change++) begin
+            repeat (random_range(40, 160)) @(negedge clk);
+            keep = !keep;
+            ring_write(ADDRESS_SETTINGS, rule_word(8, keep));
+            writes++;
+          end
+        end
+      join
+      if (phase == 0) release_results("keep_whole changes over full queues");
+      else wait_idle(8000, "keep_whole changes in traffic");
+    end
+    named_check("late_toggle", mismatches == 0 && assignment_errors == 0 && results_checked > 0
+                && (!probe_bound || changes_outside_hold == 0 && keep_whole_changes >= 4),
+                $sformatf("50 nodes of degree 9 to 15 across %0d writes of keep_whole%s", writes,
+                          probe_bound ? $sformatf(", %0d changes in force, each while assignment was held",
+                                                  keep_whole_changes) : ""));
+  endtask
+
+  // A ring reset alone clears keep_whole, and the core applies the default
+  // word at a node boundary. An access in the first ring cycle after the
+  // reset is served. A core reset alone fetches the ring's word again.
+  task automatic test_late_resets();
+    int          first;
+    logic [31:0] value;
+    ring_background = 1'b1;
+    set_rule(8, 1'b1);
+    first = nodes.size();
+
+    // Ring reset while the bit is set, results held
+    stall_lanes();
+    fill_queues(300);
+    void'(add_rule_node(15, 15, 0));
+    pack_all(4);
+    wait_offered(2000, "node before the ring reset");
+    ring_reset(1'b1);
+    ring_read(ADDRESS_SETTINGS, value);
+    named_check("late_ring_reset_clears_keep_whole", value === DEFAULT_SETTINGS, $sformatf("SETTINGS %h", value));
+    wait_applied(DEFAULT_SETTINGS, "late_ring_reset_applies_default");
+    void'(add_rule_node(15, 15, 1));
+    pack_all(4);
+    wait_offered(2000, "node after the ring reset");
+
+    // A write in the first cycle after a second ring reset
+    ring_reset(1'b1, 1'b1, rule_word(8, 1'b1));
+    ring_read(ADDRESS_SETTINGS, value);
+    named_check("late_first_cycle_write", value === rule_word(8, 1'b1), $sformatf("SETTINGS %h", value));
+    wait_applied(rule_word(8, 1'b1), "late_first_cycle_write_applied");
+    void'(add_rule_node(15, 15, 0));
+    pack_all(4);
+    wait_offered(2000, "node after the first-cycle write");
+    release_results("ring resets");
+
+    // Core reset while the bit is set
+    core_reset(0);
+    wait_ready(2000);
+    wait_applied(rule_word(8, 1'b1), "late_core_reset_fetches_keep_whole");
+    floor_epoch = epochs.size() - 1;
+    stall_lanes();
+    fill_queues(300);
+    void'(add_rule_node(15, 15, 0));
+    pack_all(4);
+    wait_offered(2000, "node after the core reset");
+    release_results("core reset");
+    check_rule_nodes("late_resets", first,
+                     "degree 15 whole before a ring reset, split after it, whole after a first-cycle write and after a core reset");
+  endtask
+
+  // R7: a large split node, then a node under 2T while the lane FIFOs are
+  // still empty, must split.
+  task automatic test_late_after_split();
+    int first;
+    set_rule(8, 1'b1);
+    first = nodes.size();
+    void'(add_node(2000));
+    void'(add_rule_node(12, 0, 1, 2000 % 4));
+    pack_all(4);
+    wait_offered(4000, "node right behind a large split node");
+    void'(add_rule_node(14, 0, 1));
+    pack_all(4);
+    wait_idle(8000, "large split node");
+    check_rule_nodes("late_after_split", first,
+                     "degrees 12 and 14 split behind a split node of 2000 edges, no queue over 256");
+  endtask
+
+  // The sustained workload and the latency run take keep_whole from
+  // +keep_whole (1 when not given) and are held to the base revision's goals.
+  int late_keep_whole;
+
+  task automatic start_late_traffic();
+    if (!$value$plusargs("keep_whole=%d", late_keep_whole)) late_keep_whole = 1;
+    set_rule(8, late_keep_whole != 0);
+  endtask
+
+  function automatic void check_late_rate();
+    real rate;
+    rate = edge_rate(0, beats.size());
+    named_check("late_workload_rate", rate >= 3.99 && mismatches == 0,
+                $sformatf("%0.4f edges a cycle with keep_whole %0d, goal at least 3.99", rate, late_keep_whole));
+  endfunction
+
+  // ==========================================================================
   // Run control
   // ==========================================================================
 
@@ -1486,6 +1951,7 @@
   initial begin
     longint seed;
     real    limit_us;
+    bit     late_all;
 
     // Pins and state
     rst_n = 1'b0;
@@ -1560,9 +2026,14 @@
     rst_n = 1'b1;
     wait_ready(2000);
 
+    // Each test is called from one place only, because the simulator
+    // compiles a copy of a task for every call.
+    late_all = test_name == "lanes" || test_name == "late_rule";
+    if (test_name == "late_workload" || test_name == "late_latency") start_late_traffic();
+
     case (test_name)
-      "workload":     test_workload();
-      "latency":      test_latency();
+      "workload", "late_workload": test_workload();
+      "latency", "late_latency":   test_latency();
       "degrees":      test_degrees();
       "backpressure": test_backpressure();
       "ring":         test_ring();
@@ -1573,9 +2044,22 @@
       "lanes":        test_lanes();
       "scaling":      test_scaling();
       "scan":         test_scan();
+      "late_rule", "late_whole", "late_exact_half", "late_ties", "late_toggle", "late_resets",
+      "late_after_split": ;
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
+    // Whole-node rule
+    // The lanes run takes every case of the rule, so that the late
+    // revision's twelve sign-off runs cover it.
+    if (late_all || test_name == "late_whole") test_late_whole();
+    if (late_all || test_name == "late_exact_half") test_late_exact_half();
+    if (late_all || test_name == "late_ties") test_late_ties();
+    if (late_all || test_name == "late_toggle") test_late_toggle();
+    if (late_all || test_name == "late_after_split") test_late_after_split();
+    if (late_all || test_name == "late_resets") test_late_resets();
+    if (test_name == "late_workload") check_late_rate();
+
     wait_idle(20000, "end of test");
     if (test_name != "mismatch") check_status_flags(1'b0, 1'b0, "status_flags_clear");
     if (first_flit_checks > 0)
@@ -1586,6 +2070,10 @@
       named_check("ring_flits_after_release", ring_drops_after_release == 0,
                   $sformatf("%0d flits lost just after the ring node left reset",
                             ring_drops_after_release));
+    if (probe_bound)
+      named_check("late_assignment_records", changes_outside_hold == 0,
+                  $sformatf("%0d takes judged against the rule, %0d of them whole above T; keep_whole changed %0d times in force, %0d of them outside a held assignment",
+                            assignments_checked, rule_whole_nodes, keep_whole_changes, changes_outside_hold));
     named_check("R5_no_handshake_in_reset", reset_handshakes == 0,
                 $sformatf("%0d core cycles in reset, %0d handshakes", reset_cycles_seen, reset_handshakes));
     if (results_checked == 0) fail("no result was checked");
--- /dev/null
+++ b/tb/esu_tb_probe_pkg.sv
@@ -0,0 +1,29 @@
+// ==========================================================================
+// esu_tb_probe_pkg.sv  balancer assignments seen by the late probe
+// ==========================================================================
+
+package esu_tb_probe_pkg;
+
+  typedef struct packed {
+    logic [23:0]     id;
+    logic [23:0]     degree;
+    logic [3:0]      threshold;
+    logic            keep_whole;
+    logic [3:0]      over_half;
+    logic [3:0][9:0] committed;
+    logic [3:0][9:0] queued;
+    logic            split;
+    logic [1:0]      lane;
+  } assignment_t;
+
+  // The bench reads these and the probe writes them. Without the probe the
+  // package stays empty and probe_bound stays 0.
+  bit              probe_bound = 1'b0;
+  assignment_t     assignments[$];
+  logic [3:0][9:0] queued_now;
+  logic [3:0]      over_half_now;
+  logic            keep_whole_now;
+  int              keep_whole_changes;
+  int              changes_outside_hold;
+
+endpackage
--- /dev/null
+++ b/tb/esu_tb_late_probe.sv
@@ -0,0 +1,68 @@
+// ==========================================================================
+// esu_tb_late_probe.sv  records each assignment of the balancer
+// ==========================================================================
+
+// Bound into the balancer for the late runs outside sign-off, whose bench
+// may not reach inside the design.
+module esu_tb_late_probe (
+  input logic        clk,
+  input logic        core_rst_n,
+  input logic        take,
+  input logic        desc_empty,
+  input logic [23:0] desc_id,
+  input logic [23:0] desc_degree,
+  input logic [3:0]  cfg_threshold,
+  input logic        cfg_keep_whole,
+  input logic        hold_assign,
+  input logic [9:0]  committed [4],
+  input logic [9:0]  lane_queued [4],
+  input logic        queued_over_half [4],
+  input logic        choice_split,
+  input logic [1:0]  choice_lane
+);
+
+  import esu_tb_probe_pkg::*;
+
+  logic keep_whole_last;
+  logic hold_last;
+
+  initial probe_bound = 1'b1;
+
+  always @(posedge clk) begin
+    assignment_t record;
+
+    // Assignment record
+    if (core_rst_n === 1'b1 && take === 1'b1 && desc_empty === 1'b0) begin
+      record.id = desc_id;
+      record.degree = desc_degree;
+      record.threshold = cfg_threshold;
+      record.keep_whole = cfg_keep_whole;
+      for (int k = 0; k < 4; k++) begin
+        record.over_half[k] = queued_over_half[k];
+        record.committed[k] = committed[k];
+        record.queued[k] = lane_queued[k];
+      end
+      record.split = choice_split;
+      record.lane = choice_lane;
+      assignments.push_back(record);
+    end
+
+    // Live queue state
+    for (int k = 0; k < 4; k++) begin
+      queued_now[k] = lane_queued[k];
+      over_half_now[k] = queued_over_half[k];
+    end
+    keep_whole_now = cfg_keep_whole;
+
+    // The bit in force may change only as a held word is applied
+    if (core_rst_n === 1'b1 && cfg_keep_whole !== keep_whole_last) begin
+      keep_whole_changes++;
+      if (hold_last !== 1'b1) changes_outside_hold++;
+    end
+    keep_whole_last = cfg_keep_whole;
+    hold_last = hold_assign;
+  end
+
+endmodule
+
+bind esu_balancer esu_tb_late_probe u_late_probe (.*);
