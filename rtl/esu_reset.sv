// ==========================================================================
// esu_reset.sv  reset synchronizers and port gating
// ==========================================================================

module esu_reset (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,

  output logic core_rst_n,
  output logic ring_rst_n_sync,
  output logic ring_rst_n_core,

  input  logic edge_ready_q,
  input  logic node_ready_q,
  input  logic result_valid_q,
  input  logic ring_out_valid_q,
  output logic edge_ready,
  output logic node_ready,
  output logic result_valid,
  output logic ring_out_valid
);

  logic rst_n_sync;

  // Core reset
  esu_sync #(.WIDTH(1)) u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_n_sync)
  );

  // The distribution register drives every core unit and the four lanes,
  // so it is the one place where the reset tree is built.
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n_sync;
  end

  // Ring reset
  esu_sync #(.WIDTH(1)) u_ring_sync (
    .clk      (ring_clk),
    .data_in  (ring_rst_n),
    .data_out (ring_rst_n_sync)
  );

  // Ring reset in the core domain
  // The core takes no settings word once it sees the ring reset, which is
  // within two clk cycles, while the ring node's own synchronizer lets a
  // SETTINGS write and a settings exchange start for two ring_clk edges.
  esu_sync #(.WIDTH(1)) u_ring_core_sync (
    .clk      (clk),
    .data_in  (ring_rst_n),
    .data_out (ring_rst_n_core)
  );

  // Port gating
  // The pins act at once, so no transfer completes while the registers
  // behind a port wait for their synchronized reset.
  assign edge_ready     = edge_ready_q & rst_n;
  assign node_ready     = node_ready_q & rst_n;
  assign result_valid   = result_valid_q & rst_n;
  assign ring_out_valid = ring_out_valid_q & ring_rst_n;

endmodule
