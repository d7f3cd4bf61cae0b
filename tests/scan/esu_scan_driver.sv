// ==========================================================================
// esu_scan_driver.sv  scan shift pattern and chain output check
// ==========================================================================

`timescale 1ps / 1ps

module esu_scan_driver #(
  parameter int CHAINS = 4
) (
  output logic              scan_clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int  PATTERN_BITS = 128;
  localparam int  REPORT_LIMIT = 10;
  localparam time PERIOD       = 10000;

  // ------------------------------------------------------------------------
  // Chains under test
  // ------------------------------------------------------------------------

  int lengths  [CHAINS];
  bit inverted [CHAINS];
  bit pattern  [CHAINS][PATTERN_BITS];

  function automatic bit read_chains();
    int inversions;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_flops=%%d", chain), lengths[chain]) ||
          !$value$plusargs($sformatf("chain%0d_inversions=%%d", chain), inversions) ||
          lengths[chain] < 1) begin
        $display("SCAN SHIFT chain %0d has no length or inversion count", chain);
        return 0;
      end
      inverted[chain] = inversions[0];
    end
    return 1;
  endfunction

  // Each chain gets its own pseudo-random bits, so that swapped or shorted
  // chains show as mismatches.
  function automatic void make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      for (int position = 0; position < PATTERN_BITS; position++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][position] = state[0];
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------------

  // After rising edge e, the last flop of a chain of length L holds the bit
  // that entered before edge e - L + 1. Until edge L it holds its unknown
  // start value.
  int early      [CHAINS];
  int matched    [CHAINS];
  int mismatched [CHAINS];

  initial begin
    int  longest;
    int  failed;
    bit  expected;
    int  reports;

    scan_clock = 1'b0;
    scan_in    = '0;
    if (!read_chains()) begin
      $error("SCAN SHIFT CHECK FAIL: chain lengths missing");
      $finish;
    end
    make_patterns();
    longest = 0;
    foreach (lengths[chain]) longest = (lengths[chain] > longest) ? lengths[chain] : longest;

    reports = 0;
    for (int edge_count = 1; edge_count < longest + PATTERN_BITS; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (edge_count <= PATTERN_BITS) ? pattern[chain][edge_count - 1] : 1'b0;
      end
      #(PERIOD / 2) scan_clock = 1'b1;
      #(PERIOD / 4);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count < lengths[chain]) begin
          if (!$isunknown(scan_out[chain])) early[chain]++;
        end else if (edge_count < lengths[chain] + PATTERN_BITS) begin
          expected = pattern[chain][edge_count - lengths[chain]] ^ inverted[chain];
          if (scan_out[chain] === expected) begin
            matched[chain]++;
          end else begin
            mismatched[chain]++;
            if (reports < REPORT_LIMIT) begin
              $display("SCAN SHIFT chain %0d edge %0d: scan_out %b, expected %b",
                       chain, edge_count, scan_out[chain], expected);
              reports++;
            end
          end
        end
      end
      #(PERIOD / 4) scan_clock = 1'b0;
    end

    // ----------------------------------------------------------------------
    // Result
    // ----------------------------------------------------------------------

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN CHAIN %0d flops %0d inverted %0d matched %0d mismatched %0d known_early %0d",
               chain, lengths[chain], inverted[chain], matched[chain], mismatched[chain], early[chain]);
      if (matched[chain] != PATTERN_BITS || early[chain] != 0) failed++;
    end
    if (failed) begin
      $error("SCAN SHIFT CHECK FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT CHECK PASS: %0d chains, %0d bits each", CHAINS, PATTERN_BITS);
    end
    $finish;
  end

endmodule
