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

  logic [3:0] below [4];
  logic [3:0] wins;

  // Split above the threshold
  assign split = (degree[23:4] != 20'd0) | (degree[3:0] > threshold);

  // Smallest committed count
  // All six comparisons run side by side. A lane wins when it is below
  // every lower lane and not above any higher one, so ties go to the
  // lower index.
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        below[a][b] = committed[a] < committed[b];
      end
    end
    for (int a = 0; a < 4; a++) begin
      wins[a] = 1'b1;
      for (int b = 0; b < 4; b++) begin
        if (b < a) begin
          wins[a] = wins[a] & below[a][b];
        end else if (b > a) begin
          wins[a] = wins[a] & ~below[b][a];
        end
      end
    end
  end

  assign lane = {wins[3] | wins[2], wins[3] | wins[1]};

endmodule
