# ==========================================================================
# late_rtl.patch  whole-node rule, keep_whole through the settings
# ==========================================================================

--- a/rtl/esu_lane_choice.sv
+++ b/rtl/esu_lane_choice.sv
@@ -6,20 +6,29 @@
   input  logic [23:0] degree,
   input  logic [3:0]  threshold,
   input  logic [9:0]  committed [4],
-  // The queue state is consumed only by the rule of the later revision.
+  // The whole-node rule reads only the registered flags of the queues.
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [9:0]  queued [4],
-  input  logic        queued_over_half [4],
   /* verilator lint_on UNUSEDSIGNAL */
+  input  logic        queued_over_half [4],
+  input  logic        keep_whole,
   output logic        split,
   output logic [1:0]  lane
 );
 
   logic [3:0] below [4];
   logic [3:0] wins;
+  logic       above_threshold;
+  logic       below_double;
+  logic       all_over_half;
 
   // Split above the threshold
-  assign split = (degree[23:4] != 20'd0) | (degree[3:0] > threshold);
+  assign above_threshold = (degree[23:4] != 20'd0) | (degree[3:0] > threshold);
+
+  // Whole-node rule
+  assign below_double  = (degree[23:5] == 19'd0) & (degree[4:0] < {threshold, 1'b0});
+  assign all_over_half = queued_over_half[0] & queued_over_half[1] & queued_over_half[2] & queued_over_half[3];
+  assign split         = above_threshold & ~(keep_whole & all_over_half & below_double);
 
   // Smallest committed count
   // All six comparisons run side by side. A lane wins when it is below
--- a/rtl/esu_balancer.sv
+++ b/rtl/esu_balancer.sv
@@ -13,6 +13,7 @@
   output logic        node_ready_q,
 
   input  logic [3:0]  cfg_threshold,
+  input  logic        cfg_keep_whole,
   input  logic        hold_assign,
 
   output logic        asg_valid,
@@ -85,6 +86,7 @@
     .committed        (committed),
     .queued           (lane_queued),
     .queued_over_half (queued_over_half),
+    .keep_whole       (cfg_keep_whole),
     .split            (choice_split),
     .lane             (choice_lane)
   );
--- a/rtl/esu_settings.sv
+++ b/rtl/esu_settings.sv
@@ -8,11 +8,11 @@
   input  logic        ring_rst_n_core,
 
   input  logic        settings_req,
-  input  logic [19:0] settings_word,
+  input  logic [20:0] settings_word,
   output logic        settings_ack,
 
   output logic        status_req,
-  output logic [22:0] status_word,
+  output logic [23:0] status_word,
   input  logic        status_ack,
 
   input  logic        router_idle,
@@ -21,6 +21,7 @@
 
   output logic [3:0]  cfg_threshold,
   output logic [15:0] cfg_leaky_slope,
+  output logic        cfg_keep_whole,
   output logic        hold_assign,
   output logic        core_ready
 );
@@ -35,7 +36,7 @@
   logic        settings_req_sync;
   logic        stale_request;
   logic        capture;
-  logic [19:0] captured_word;
+  logic [20:0] captured_word;
   logic        word_fresh;
   logic [19:0] next_settings;
   logic        captured_word_differs;
@@ -118,11 +119,11 @@
   // The register loads from the ring node's word, and its name keeps it under
   // the shift constraints' hold cut on captured_word*. Shift hold padding on
   // this crossing would break its one-period bound in func.
-  assign next_settings = apply_word ? captured_word : {cfg_leaky_slope, cfg_threshold};
+  assign next_settings = apply_word ? captured_word[19:0] : {cfg_leaky_slope, cfg_threshold};
 
   always_ff @(posedge clk) begin
     if (capture) begin
-      captured_word_differs <= settings_word != next_settings;
+      captured_word_differs <= settings_word[19:0] != next_settings;
     end
   end
 
@@ -131,7 +132,10 @@
   // assigned yet. A later change waits until the router has forwarded every
   // assigned edge and the lanes have scored them.
   assign apply_first  = word_fresh & ~core_ready;
-  assign start_hold   = word_fresh & core_ready & ~hold_assign & captured_word_differs;
+  // The keep_whole bit joins here rather than in the registered compare, so
+  // that the routed base takes it as one gate into the hold_assign update.
+  assign start_hold   = word_fresh & core_ready & ~hold_assign
+                      & (captured_word_differs | (captured_word[20] != cfg_keep_whole));
   assign drained      = core_ready & hold_assign & router_idle & (idle_count == DRAIN_CYCLES);
   assign apply_word   = apply_first | drained;
 
@@ -170,9 +174,11 @@
     if (!core_rst_n) begin
       cfg_threshold   <= DEFAULT_THRESHOLD;
       cfg_leaky_slope <= DEFAULT_SLOPE;
+      cfg_keep_whole  <= 1'b0;
     end else if (apply_word) begin
       cfg_threshold   <= captured_word[3:0];
       cfg_leaky_slope <= captured_word[19:4];
+      cfg_keep_whole  <= captured_word[20];
     end
   end
 
@@ -211,7 +217,7 @@
 
   always_ff @(posedge clk) begin
     if (status_start) begin
-      status_word <= {core_ready, last_mismatch, seq_mismatch, applied_word};
+      status_word <= {cfg_keep_whole, core_ready, last_mismatch, seq_mismatch, applied_word};
     end
   end
 
--- a/rtl/esu_ring_node.sv
+++ b/rtl/esu_ring_node.sv
@@ -13,11 +13,11 @@
   output logic [47:0] ring_out_flit,
 
   output logic        settings_req,
-  output logic [19:0] settings_word,
+  output logic [20:0] settings_word,
   input  logic        settings_ack,
 
   input  logic        status_req,
-  input  logic [22:0] status_word,
+  input  logic [23:0] status_word,
   output logic        status_ack
 );
 
@@ -40,7 +40,8 @@
 
   logic [3:0]  threshold;
   logic [15:0] slope;
-  logic [22:0] status_copy;
+  logic        keep_whole;
+  logic [23:0] status_copy;
 
   logic        settings_ack_sync;
   logic        settings_start;
@@ -70,9 +71,9 @@
   // Register read
   always_comb begin
     case (in_address)
-      ADDRESS_SETTINGS : read_data = {slope, 12'd0, threshold};
+      ADDRESS_SETTINGS : read_data = {slope, 11'd0, keep_whole, threshold};
       ADDRESS_STATUS   : read_data = {29'd0, status_copy[22:20]};
-      ADDRESS_APPLIED  : read_data = {status_copy[19:4], 12'd0, status_copy[3:0]};
+      ADDRESS_APPLIED  : read_data = {status_copy[19:4], 11'd0, status_copy[23], status_copy[3:0]};
       default          : read_data = 32'd0;
     endcase
   end
@@ -101,11 +102,13 @@
   // SETTINGS register
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n_sync) begin
-      threshold <= DEFAULT_THRESHOLD;
-      slope     <= DEFAULT_SLOPE;
+      threshold  <= DEFAULT_THRESHOLD;
+      slope      <= DEFAULT_SLOPE;
+      keep_whole <= 1'b0;
     end else if (settings_write) begin
-      threshold <= written_threshold;
-      slope     <= in_data[31:16];
+      threshold  <= written_threshold;
+      slope      <= in_data[31:16];
+      keep_whole <= in_data[4];
     end
   end
 
@@ -132,7 +135,7 @@
   // request is high.
   always_ff @(posedge ring_clk) begin
     if (settings_start) begin
-      settings_word <= {slope, threshold};
+      settings_word <= {keep_whole, slope, threshold};
     end
   end
 
@@ -146,7 +149,7 @@
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n_sync) begin
       status_ack  <= 1'b0;
-      status_copy <= 23'd0;
+      status_copy <= 24'd0;
     end else if (status_req_sync & ~status_ack) begin
       status_ack  <= 1'b1;
       status_copy <= status_word;
--- a/rtl/esu.sv
+++ b/rtl/esu.sv
@@ -102,13 +102,14 @@
   logic [2:0]   free_entries;
 
   logic         settings_req;
-  logic [19:0]  settings_word;
+  logic [20:0]  settings_word;
   logic         settings_ack;
   logic         status_req;
-  logic [22:0]  status_word;
+  logic [23:0]  status_word;
   logic         status_ack;
   logic [3:0]   cfg_threshold;
   logic [15:0]  cfg_leaky_slope;
+  logic         cfg_keep_whole;
   logic         hold_assign;
   logic         core_ready;
 
@@ -186,6 +187,7 @@
     .node_desc      (node_desc),
     .node_ready_q   (node_ready_q),
     .cfg_threshold  (cfg_threshold),
+    .cfg_keep_whole (cfg_keep_whole),
     .hold_assign    (hold_assign),
     .asg_valid      (asg_valid),
     .asg_ready      (asg_ready),
@@ -381,6 +383,7 @@
     .last_error      (last_error),
     .cfg_threshold   (cfg_threshold),
     .cfg_leaky_slope (cfg_leaky_slope),
+    .cfg_keep_whole  (cfg_keep_whole),
     .hold_assign     (hold_assign),
     .core_ready      (core_ready)
   );
