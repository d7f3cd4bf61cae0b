// ==========================================================================
// late_patch.sv  gates of the late change between routed nets
// ==========================================================================

// Register outputs come in as QN, because every scan flop of the kit has
// only an inverted output. The hold_assign update reproduces apply_word
// from the register and its old next state, so that the router's idle
// signal, which has no net of its own in the layout, is not needed.
module late_patch (
  // Lane choice
  input  logic        split_base,
  input  logic [23:0] degree,
  input  logic [3:0]  threshold_n,
  input  logic [3:0]  over_half_n,
  output logic        split,

  // Settings in the core
  input  logic [3:0]  settle_count_n,
  input  logic        settings_req_sync_n,
  input  logic        settings_ack_n,
  input  logic        word_fresh_n,
  input  logic        core_ready_n,
  input  logic        hold_assign_n,
  input  logic        hold_assign_next,
  input  logic        core_rst_n_n,
  input  logic        ring_rst_n_core_n,
  input  logic        status_req_n,
  input  logic        status_ack_sync_n,
  input  logic        captured_keep_n,
  input  logic        cfg_keep_whole_n,
  input  logic        status_keep_n,
  input  logic        word_keep_n,
  output logic        captured_keep_next,
  output logic        cfg_keep_whole_next,
  output logic        status_keep_next,
  output logic        hold_assign_next_late,

  // Ring node
  input  logic        ring_rst_n_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_flit,
  input  logic [4:0]  ring_node_id,
  input  logic        settings_req_n,
  input  logic        settings_ack_sync_n,
  input  logic        status_req_sync_n,
  input  logic        status_ack_n,
  input  logic        keep_whole_n,
  input  logic        copy_keep_n,
  output logic        keep_whole_next,
  output logic        word_keep_next,
  output logic        copy_keep_next,
  output logic        out_flit_4_next
);

  logic threshold_double_gt;
  logic keep;

  // Lane choice
  assign threshold_double_gt = degree[4:0] < {~threshold_n, 1'b0};
  assign keep  = ~cfg_keep_whole_n & (over_half_n == 4'd0) & (degree[23:5] == 19'd0) & threshold_double_gt;
  assign split = split_base & ~keep;

  // Settings in the core
  logic capture;
  logic apply_word;
  logic start_keep;

  assign capture    = (settle_count_n == 4'd0) & ~ring_rst_n_core_n & ~settings_req_sync_n & settings_ack_n;
  assign apply_word = (~hold_assign_n & ~hold_assign_next) | (~word_fresh_n & core_ready_n);
  assign start_keep = ~word_fresh_n & ~core_ready_n & hold_assign_n & (captured_keep_n ^ cfg_keep_whole_n);

  assign captured_keep_next    = capture ? ~word_keep_n : ~captured_keep_n;
  assign cfg_keep_whole_next   = ~core_rst_n_n & (apply_word ? ~captured_keep_n : ~cfg_keep_whole_n);
  assign status_keep_next      = (status_req_n & status_ack_sync_n) ? ~cfg_keep_whole_n : ~status_keep_n;
  assign hold_assign_next_late = hold_assign_next | start_keep;

  // Ring node
  logic request_here;
  logic settings_write;
  logic settings_start;
  logic read_keep;

  assign request_here   = ring_in_valid & ~ring_in_flit[46] & (ring_in_flit[45:41] == ring_node_id);
  assign settings_write = request_here & ring_in_flit[47] & (ring_in_flit[40:32] == 9'h000);
  assign settings_start = ~ring_rst_n_n & settings_req_n & settings_ack_sync_n;
  assign read_keep      = (ring_in_flit[40:32] == 9'h000) ? ~keep_whole_n :
                          (ring_in_flit[40:32] == 9'h002) ? ~copy_keep_n : 1'b0;

  assign keep_whole_next = ~ring_rst_n_n & (settings_write ? ring_in_flit[4] : ~keep_whole_n);
  assign word_keep_next  = settings_start ? ~keep_whole_n : ~word_keep_n;
  assign copy_keep_next  = ~ring_rst_n_n & ((~status_req_sync_n & status_ack_n) ? ~status_keep_n : ~copy_keep_n);
  assign out_flit_4_next = request_here ? (ring_in_flit[47] ? ring_in_flit[4] : read_keep) : ring_in_flit[4];

endmodule
