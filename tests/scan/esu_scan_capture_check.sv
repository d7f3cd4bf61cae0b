// ==========================================================================
// esu_scan_capture_check.sv  one flop loads its scan-in source each edge
// ==========================================================================

`timescale 1ps / 1ps

module esu_scan_capture_check #(
  parameter string FLOP     = "",
  parameter string SOURCE   = "",
  parameter bit    INVERTED = 1'b0,
  parameter int    MINIMUM  = 128
) (
  input logic scan_clock,
  input logic scan_enable,
  input logic source,
  input logic functional,
  input logic loaded_n
);

  // Inputs are sampled at the clock edge itself. Flop outputs and the
  // bench's data inputs change 100 ps after it, so the samples are the
  // values that the edge takes.
  logic sampled_source;
  logic sampled_functional;
  logic sampled_enable;
  bit   pending;
  int   checked;
  int   mismatched;
  int   unknown;
  int   functional_differs;

  always @(posedge scan_clock) begin
    sampled_source     = source;
    sampled_functional = functional;
    sampled_enable     = scan_enable;
    pending            = 1'b1;
  end

  // Check
  // QN holds the complement of what was loaded.
  always @(negedge scan_clock) begin
    logic expected;
    if (pending) begin
      pending = 1'b0;
      if ($isunknown(sampled_source)) begin
        unknown++;
      end else begin
        expected = sampled_source ^ INVERTED;
        checked++;
        if (sampled_functional !== expected) functional_differs++;
        assert (sampled_enable === 1'b1 && loaded_n === ~expected)
          else begin
            mismatched++;
            if (mismatched <= 5) begin
              $error("SCAN CAPTURE %s loaded %b at a shift edge, its source %s gave %b (scan_enable %b)",
                     FLOP, ~loaded_n, SOURCE, expected, sampled_enable);
            end
          end
      end
    end
  end

  // Result
  // Edges where the functional input held the same value as the source do
  // not tell the two apart, so some of the other kind are needed.
  final begin
    $display("SCAN CAPTURE %s from %s: checked %0d mismatched %0d unknown %0d functional_differs %0d",
             FLOP, SOURCE, checked, mismatched, unknown, functional_differs);
    if (mismatched != 0 || checked < MINIMUM || functional_differs == 0) begin
      $display("SCAN CAPTURE FAIL %s", FLOP);
    end
  end

endmodule
