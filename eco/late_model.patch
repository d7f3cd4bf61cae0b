# ==========================================================================
# late_model.patch  reference models under the whole-node rule
# ==========================================================================

--- a/model/esu_model.py
+++ b/model/esu_model.py
@@ -162,12 +162,30 @@
     return threshold, (word >> 16) & 0xFFFF
 
 
-def node_columns(destination, edges, threshold, slope):
+def keep_whole(word):
+    return (word >> 4) & 1
+
+
+def split_decision(degree, threshold, whole_rule=0, all_over_half=False):
+    """A node above the threshold is split, unless the whole-node rule is on,
+    every lane queue is over half full and the degree is below 2T."""
+    if whole_rule and all_over_half and degree < 2 * threshold:
+        return False
+    return degree > threshold
+
+
+def shortest_lane(committed):
+    """Least committed count, ties to the lowest lane."""
+    return min(range(4), key=lambda k: (committed[k], k))
+
+
+def node_columns(destination, edges, threshold, slope, split=None):
     """edges: (slot, source, features[8]) in stream order."""
     if not edges:
         return [0] * 8
     segments = {}
-    split = len(edges) > threshold
+    if split is None:
+        split = len(edges) > threshold
     for slot, source, features in edges:
         integer, fraction = score(source, destination, slope)
         lane = slot if split else 0
@@ -183,9 +201,10 @@
     return word
 
 
-def node_result(node_id, destination, edges, settings=DEFAULT_SETTINGS):
+def node_result(node_id, destination, edges, settings=DEFAULT_SETTINGS, all_over_half=False):
     threshold, slope = settings_fields(settings)
-    return result_word(node_id, node_columns(destination, edges, threshold, slope))
+    split = split_decision(len(edges), threshold, keep_whole(settings), all_over_half)
+    return result_word(node_id, node_columns(destination, edges, threshold, slope, split))
 
 
 # --------------------------------------------------------------------------
@@ -242,12 +261,13 @@
 def run_node_case(lines):
     header = lines[0].split()
     settings, node_id, destination = hexes(header[1:4])
+    all_over_half = len(header) > 4 and header[4] == "full"
     edges = []
     for line in lines[1:-1]:
         words = line.split()
         edges.append((int(words[1]), int(words[2], 16), hexes(words[3:11])))
     expected = int(lines[-1].split()[1], 16)
-    got = node_result(node_id, destination, edges, settings)
+    got = node_result(node_id, destination, edges, settings, all_over_half)
     return "node " + header[2], f"{got:x}", f"{expected:x}"
 
 
--- a/tb/esu_ref_pkg.sv
+++ b/tb/esu_ref_pkg.sv
@@ -38,7 +38,24 @@
     threshold = written[3:0];
     if (threshold < 4) threshold = 4;
     if (threshold > 8) threshold = 8;
-    return {written[31:16], 12'd0, threshold};
+    return {written[31:16], 11'd0, written[4], threshold};
+  endfunction
+
+  // ------------------------------------------------------------------------
+  // Lane assignment
+  // ------------------------------------------------------------------------
+
+  function automatic logic split_decision(logic [23:0] degree, logic [3:0] threshold,
+                                          logic keep_whole, logic all_over_half);
+    if (keep_whole && all_over_half && degree < 24'({threshold, 1'b0})) return 1'b0;
+    return degree > 24'(threshold);
+  endfunction
+
+  function automatic logic [1:0] shortest_lane(logic [3:0][9:0] committed);
+    logic [1:0] lane;
+    lane = 2'd0;
+    for (int k = 1; k < 4; k++) if (committed[k] < committed[lane]) lane = 2'(k);
+    return lane;
   endfunction
 
   // ------------------------------------------------------------------------
@@ -225,7 +242,7 @@
   // ------------------------------------------------------------------------
 
   function automatic node_state_t node_open(logic [31:0] settings, logic [23:0] degree,
-                                            logic [15:0] destination);
+                                            logic [15:0] destination, logic all_over_half = 1'b0);
     /*verilator no_inline_task*/
     node_state_t node;
     logic [31:0] readback;
@@ -233,7 +250,7 @@
     node = '0;
     node.split_threshold = readback[3:0];
     node.slope = settings[31:16];
-    node.split = degree > 24'(node.split_threshold);
+    node.split = split_decision(degree, node.split_threshold, readback[4], all_over_half);
     node.destination = destination;
     return node;
   endfunction
--- a/tb/esu_tb_model_check.sv
+++ b/tb/esu_tb_model_check.sv
@@ -13,6 +13,7 @@
   logic [23:0]  node_id;
   logic [15:0]  destination;
   int           degree;
+  int           full;
   int           slot;
   logic [15:0]  source;
   logic [127:0] features;
@@ -30,9 +31,9 @@
     nodes = 0;
     mismatches = 0;
     while (!$feof(file)) begin
-      fields = $fscanf(file, "%h %h %h %d\n", settings, node_id, destination, degree);
-      if (fields != 4) break;
-      node = node_open(settings, 24'(degree), destination);
+      fields = $fscanf(file, "%h %h %h %d %d\n", settings, node_id, destination, degree, full);
+      if (fields != 5) break;
+      node = node_open(settings, 24'(degree), destination, full != 0);
       for (int i = 0; i < degree; i++) begin
         fields = $fscanf(file, "%d %h %h\n", slot, source, features);
         node = node_edge(node, 2'(slot), source, features);
--- a/tests/cases/model_vectors.py
+++ b/tests/cases/model_vectors.py
@@ -31,7 +31,7 @@
     degree = rng.choice([0, 1, 2, 3, 4, 5, 8, 9, 12, 16, 33, rng.randint(1, 70)])
     threshold = rng.randint(0, 15)
     slope = rng.choice([0, 0xFFFF, 0x3333, rng.getrandbits(16)])
-    settings = (slope << 16) | threshold
+    settings = (slope << 16) | (rng.getrandbits(1) << 4) | threshold
     node_id = rng.getrandbits(24)
     destination = random_bf16(rng, 127, 6)
     edges = []
@@ -40,7 +40,7 @@
         features = [random_bf16(rng, 127, 12) for _ in range(8)]
         edges.append((slot, random_bf16(rng, 127, 6), features))
         slot = 0 if slot == 3 or rng.random() < 0.3 else slot + 1
-    return settings, node_id, destination, edges
+    return settings, node_id, destination, edges, rng.random() < 0.5
 
 
 def main():
@@ -53,11 +53,11 @@
 
     rng = random.Random(args.seed)
     for index in range(args.count):
-        settings, node_id, destination, edges = random_node(rng)
-        result = esu_model.node_result(node_id, destination, edges, settings)
+        settings, node_id, destination, edges, full = random_node(rng)
+        result = esu_model.node_result(node_id, destination, edges, settings, full)
         if index == args.corrupt:
             result ^= 1 << 40
-        print(f"{settings:08x} {node_id:06x} {destination:04x} {len(edges)}")
+        print(f"{settings:08x} {node_id:06x} {destination:04x} {len(edges)} {int(full)}")
         for slot, source, features in edges:
             row = "".join(f"{x:04x}" for x in reversed(features))
             print(f"{slot} {source:04x} {row}")
--- /dev/null
+++ b/tests/cases/worked_late.txt
@@ -0,0 +1,56 @@
+# ==========================================================================
+# worked_late.txt  hand-worked nodes under the whole-node rule
+# ==========================================================================
+# A node is "node SETTINGS ID DESTINATION [full]", where "full" means that
+# every lane queue was over half full when the node was assigned. Edges and
+# results are written as in worked_nodes.txt.
+
+# --------------------------------------------------------------------------
+# Example 12. Degree 5 at T = 4, kept whole
+# --------------------------------------------------------------------------
+# SETTINGS 0x33330014 sets keep_whole, and 5 < 2T. Beats [e0 e1 e2 e3] [e4].
+# Sources 0, 0, 0, 0, 17.0 (0x4188) with destination 0 give I = 0, 0, 0, 0,
+# 17 and F = 0, so every weight q8 is 65536. Column 0 is 1.0 on e0 to e3,
+# column 1 is 1.0 on e4.
+# One segment: after e3, acc0 = acc8 = 262144 at M = 0. e4 shifts by 17:
+# acc0 = 262144 >>> 17 = 2, acc8 = 2 + 65536 = 65538, acc1 = 65536.
+# W = 65538, lz = 15, idx 0, R = 65408. Column 1: P = 0xFF800000, L = 31,
+# mantissa 0x7F with a tie on an odd mantissa, so it carries: 0x3F80.
+# Column 0: P = 2 * 65408 = 0x1FF00, L = 16, the same carry gives exponent
+# 16 + 15 + 80 + 1 = 112: 0x3800 (2^-15).
+node 33330014 000021 0000 full
+edge 0 0000 3F80 0000 0000 0000 0000 0000 0000 0000
+edge 1 0000 3F80 0000 0000 0000 0000 0000 0000 0000
+edge 2 0000 3F80 0000 0000 0000 0000 0000 0000 0000
+edge 3 0000 3F80 0000 0000 0000 0000 0000 0000 0000
+edge 0 4188 0000 3F80 0000 0000 0000 0000 0000 0000
+result 3F803800000021
+
+# --------------------------------------------------------------------------
+# Example 13. The same edges split
+# --------------------------------------------------------------------------
+# With a queue at or below half full the node is split. Lane 0 takes e0 and
+# e4: acc0 = 65536 >>> 17 = 0, acc1 = acc8 = 65536 at M = 17. Lanes 1 to 3
+# hold acc0 = acc8 = 65536 at M = 0, which the merge at K = 17 shifts to 0.
+# S0 = 0, S1 = S8 = 65536, so column 0 is 0x0000 and column 1 0x3F80. The
+# two results differ because the whole segment sums e0 to e3 before the
+# shift.
+node 33330014 000022 0000
+edge 0 0000 3F80 0000 0000 0000 0000 0000 0000 0000
+edge 1 0000 3F80 0000 0000 0000 0000 0000 0000 0000
+edge 2 0000 3F80 0000 0000 0000 0000 0000 0000 0000
+edge 3 0000 3F80 0000 0000 0000 0000 0000 0000 0000
+edge 0 4188 0000 3F80 0000 0000 0000 0000 0000 0000
+result 3F800000000022
+
+# --------------------------------------------------------------------------
+# Example 14. Every queue over half full, keep_whole clear
+# --------------------------------------------------------------------------
+# SETTINGS 0x33330004: the node is split as in example 13.
+node 33330004 000023 0000 full
+edge 0 0000 3F80 0000 0000 0000 0000 0000 0000 0000
+edge 1 0000 3F80 0000 0000 0000 0000 0000 0000 0000
+edge 2 0000 3F80 0000 0000 0000 0000 0000 0000 0000
+edge 3 0000 3F80 0000 0000 0000 0000 0000 0000 0000
+edge 0 4188 0000 3F80 0000 0000 0000 0000 0000 0000
+result 3F800000000023
