// ==========================================================================
// esu.sv  edge-softmax unit top level
// ==========================================================================

module esu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_enable,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         edge_valid,
  input  logic [607:0] edge_data,
  output logic         edge_ready,

  input  logic         node_valid,
  input  logic [63:0]  node_desc,
  output logic         node_ready,
  output logic         result_valid,
  output logic [151:0] result_data,
  input  logic         result_ready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [4:0]   ring_node_id,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_flit,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_flit
);

  // ------------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------------

  logic         core_clk;
  logic         ring_clock;
  logic         core_rst_n;
  logic         ring_rst_n_sync;
  logic         ring_rst_n_core;

  logic         edge_ready_q;
  logic         node_ready_q;
  logic         result_valid_q;
  logic         ring_out_valid_q;

  logic         head_valid;
  logic [607:0] head_data;
  logic [2:0]   head_slots;
  logic         head_pop;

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

  logic [607:0] beat_data;
  logic [95:0]  beat_node;
  logic [3:0]   beat_mask [4];
  logic [2:0]   fwd_count [4];
  logic [2:0]   fwd_split [4];
  logic [9:0]   lane_queued [4];
  logic         end_valid;
  logic [5:0]   end_tag;
  logic [3:0]   end_mask;
  logic         router_idle;
  logic         seq_error;
  logic         last_error;

  logic         part_valid [4];
  logic         part_ready [4];
  logic [5:0]   part_tag [4];
  logic         part_split [4];
  logic [295:0] part_data [4];
  logic         credit_taken [4];
  logic         credit_taken_q [4];

  // The lane chains are stitched to the top segments in the layout flow.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   lane_scan_out [4];
  /* verilator lint_on UNUSEDSIGNAL */

  logic         norm_valid;
  logic         norm_ready;
  logic [23:0]  norm_id;
  logic         norm_empty;
  logic [2:0]   norm_entries;
  logic [287:0] norm_sum;
  logic         free_valid;
  logic [2:0]   free_entries;

  logic         settings_req;
  logic [19:0]  settings_word;
  logic         settings_ack;
  logic         status_req;
  logic [22:0]  status_word;
  logic         status_ack;
  logic [3:0]   cfg_threshold;
  logic [15:0]  cfg_leaky_slope;
  logic         hold_assign;
  logic         core_ready;

  // ------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------

  esu_clock_mux u_core_clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  esu_clock_mux u_ring_clock_mux (
    .clk       (ring_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ring_clock)
  );

  esu_reset u_reset (
    .clk              (core_clk),
    .ring_clk         (ring_clock),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .core_rst_n       (core_rst_n),
    .ring_rst_n_sync  (ring_rst_n_sync),
    .ring_rst_n_core  (ring_rst_n_core),
    .edge_ready_q     (edge_ready_q),
    .node_ready_q     (node_ready_q),
    .result_valid_q   (result_valid_q),
    .ring_out_valid_q (ring_out_valid_q),
    .edge_ready       (edge_ready),
    .node_ready       (node_ready),
    .result_valid     (result_valid),
    .ring_out_valid   (ring_out_valid)
  );

  // ------------------------------------------------------------------------
  // Front end
  // ------------------------------------------------------------------------

  esu_ingress u_ingress (
    .clk          (core_clk),
    .core_rst_n   (core_rst_n),
    .core_ready   (core_ready),
    .scan_enable  (scan_enable),
    .edge_valid   (edge_valid),
    .edge_data    (edge_data),
    .edge_ready_q (edge_ready_q),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_slots   (head_slots),
    .head_pop     (head_pop)
  );

  // Lane credit register
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (!core_rst_n) begin
        credit_taken_q[k] <= 1'b0;
      end else begin
        credit_taken_q[k] <= credit_taken[k];
      end
    end
  end

  esu_balancer u_balancer (
    .clk            (core_clk),
    .core_rst_n     (core_rst_n),
    .core_ready     (core_ready),
    .scan_enable    (scan_enable),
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
    .credit_taken   (credit_taken_q),
    .lane_queued    (lane_queued)
  );

  esu_router u_router (
    .clk         (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_enable (scan_enable),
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
  // Lanes
  // ------------------------------------------------------------------------

  esu_lane u_lane0 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .beat_data       (beat_data),
    .beat_node       (beat_node),
    .beat_mask       (beat_mask[0]),
    .cfg_leaky_slope (cfg_leaky_slope),
    .part_valid      (part_valid[0]),
    .part_ready      (part_ready[0]),
    .part_tag        (part_tag[0]),
    .part_split      (part_split[0]),
    .part_data       (part_data[0]),
    .credit_taken    (credit_taken[0]),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[3:0]),
    .scan_out        (lane_scan_out[0])
  );

  esu_lane u_lane1 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .beat_data       (beat_data),
    .beat_node       (beat_node),
    .beat_mask       (beat_mask[1]),
    .cfg_leaky_slope (cfg_leaky_slope),
    .part_valid      (part_valid[1]),
    .part_ready      (part_ready[1]),
    .part_tag        (part_tag[1]),
    .part_split      (part_split[1]),
    .part_data       (part_data[1]),
    .credit_taken    (credit_taken[1]),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[7:4]),
    .scan_out        (lane_scan_out[1])
  );

  esu_lane u_lane2 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .beat_data       (beat_data),
    .beat_node       (beat_node),
    .beat_mask       (beat_mask[2]),
    .cfg_leaky_slope (cfg_leaky_slope),
    .part_valid      (part_valid[2]),
    .part_ready      (part_ready[2]),
    .part_tag        (part_tag[2]),
    .part_split      (part_split[2]),
    .part_data       (part_data[2]),
    .credit_taken    (credit_taken[2]),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[11:8]),
    .scan_out        (lane_scan_out[2])
  );

  esu_lane u_lane3 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .beat_data       (beat_data),
    .beat_node       (beat_node),
    .beat_mask       (beat_mask[3]),
    .cfg_leaky_slope (cfg_leaky_slope),
    .part_valid      (part_valid[3]),
    .part_ready      (part_ready[3]),
    .part_tag        (part_tag[3]),
    .part_split      (part_split[3]),
    .part_data       (part_data[3]),
    .credit_taken    (credit_taken[3]),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in[15:12]),
    .scan_out        (lane_scan_out[3])
  );

  // ------------------------------------------------------------------------
  // Back end
  // ------------------------------------------------------------------------

  esu_merge u_merge (
    .clk            (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_enable    (scan_enable),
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
    .clk            (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_enable    (scan_enable),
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

  // ------------------------------------------------------------------------
  // Settings and register ring
  // ------------------------------------------------------------------------

  esu_settings u_settings (
    .clk             (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n_core (ring_rst_n_core),
    .settings_req    (settings_req),
    .settings_word   (settings_word),
    .settings_ack    (settings_ack),
    .status_req      (status_req),
    .status_word     (status_word),
    .status_ack      (status_ack),
    .router_idle     (router_idle),
    .seq_error       (seq_error),
    .last_error      (last_error),
    .cfg_threshold   (cfg_threshold),
    .cfg_leaky_slope (cfg_leaky_slope),
    .hold_assign     (hold_assign),
    .core_ready      (core_ready)
  );

  esu_ring_node u_ring_node (
    .ring_clk         (ring_clock),
    .ring_rst_n_sync  (ring_rst_n_sync),
    .ring_node_id     (ring_node_id),
    .ring_in_valid    (ring_in_valid),
    .ring_in_flit     (ring_in_flit),
    .ring_out_valid_q (ring_out_valid_q),
    .ring_out_flit    (ring_out_flit),
    .settings_req     (settings_req),
    .settings_word    (settings_word),
    .settings_ack     (settings_ack),
    .status_req       (status_req),
    .status_word      (status_word),
    .status_ack       (status_ack)
  );

  // Scan outputs
  assign scan_out = 16'd0;

endmodule
