// ==========================================================================
// esu_sync.sv  two-flop synchronizer
// ==========================================================================

module esu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Each bit is synchronized on its own, so a bus must be Gray-coded or
  // held stable by a handshake before its bits are used together.
  (* async_reg = "true" *) logic [WIDTH-1:0] first_stage;
  (* async_reg = "true" *) logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
