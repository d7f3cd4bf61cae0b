// ==========================================================================
// esu_clock_mux.sv  functional or scan clock select
// ==========================================================================

(* keep_hierarchy = "yes" *)
module esu_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // The kit has no two-input mux cell, so the select maps to an inverter and
  // one AND-OR cell. The module is kept whole, so that the clock tree starts
  // at its output pin and no other logic merges into the clock path.
  assign clk_out = scan_mode ? scan_clk : clk;

endmodule
