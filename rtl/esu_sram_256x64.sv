// ==========================================================================
// esu_sram_256x64.sv  single-port 256x64 SRAM with registered read data
// ==========================================================================

module esu_sram_256x64 (
  input  logic               clk,
  input  logic               enable,
  input  logic               write,
  input  logic [7:0]         address,
  input  logic [63:0]       write_data,
  output logic [63:0]       read_data
);

  logic [63:0] macro_data;
  logic         read_pending;

  fakeram_256x64 u_macro (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

  // Read data register
  // The macro's clock-to-output leaves too little of the cycle for logic, so
  // the word is registered here and is valid two cycles after the request.
  always_ff @(posedge clk) begin
    read_pending <= enable & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
