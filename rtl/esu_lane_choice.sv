// ==========================================================================
// esu_lane_choice.sv  split decision and lane of a whole node
// ==========================================================================

module esu_lane_choice (
  input  logic [23:0] degree,
  input  logic [3:0]  threshold,
  input  logic [9:0]  committed [4],
  // The queue state is consumed only by the rule of the later revision.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  queued [4],
  input  logic        queued_over_half [4],
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        split,
  output logic [1:0]  lane
);

  logic low_pair_upper;
  logic high_pair_upper;
  logic [9:0] low_pair_min;
  logic [9:0] high_pair_min;
  logic high_pair_wins;

  // Split above the threshold
  assign split = (degree[23:4] != 20'd0) | (degree[3:0] > threshold);

  // Smallest committed count
  // Ties go to the lower index at both levels of the tree.
  assign low_pair_upper  = committed[1] < committed[0];
  assign high_pair_upper = committed[3] < committed[2];
  assign low_pair_min    = low_pair_upper  ? committed[1] : committed[0];
  assign high_pair_min   = high_pair_upper ? committed[3] : committed[2];
  assign high_pair_wins  = high_pair_min < low_pair_min;

  assign lane = high_pair_wins ? {1'b1, high_pair_upper} : {1'b0, low_pair_upper};

endmodule
