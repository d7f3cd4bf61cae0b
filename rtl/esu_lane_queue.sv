// ==========================================================================
// esu_lane_queue.sv  SRAM edge FIFO with read-ahead registers
// ==========================================================================

module esu_lane_queue #(
  parameter int READ_AHEAD = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic         push,
  input  logic [151:0] push_edge,
  output logic         accept,
  output logic         empty,

  output logic         head_valid,
  output logic [151:0] head_edge,
  input  logic         pop
);

  localparam int HOLD = 4;

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  logic [151:0] hold_edge  [HOLD];
  logic [2:0]   hold_count;
  logic [151:0] ahead_edge [READ_AHEAD];
  logic [3:0]   ahead_count;
  logic [7:0]   write_address;
  logic [7:0]   read_address;
  logic [8:0]   pair_count;
  logic         pairs_empty;
  logic         pairs_full;
  logic [3:0]   ahead_reserved;
  logic         read_pending;
  logic         read_landing;
  logic         direct;
  logic [9:0]   stored;

  // ------------------------------------------------------------------------
  // Port schedule
  // ------------------------------------------------------------------------
  // While the SRAM holds no pair and no read is on its way, edges pass from
  // the holding registers straight to the read-ahead registers. Reads go
  // first unless the holding registers are about to fill.

  logic       ahead_room;
  logic       move_direct;
  logic       push_direct;
  logic       want_write;
  logic       want_read;
  logic       write_go;
  logic       read_go;

  // ahead_reserved counts the read-ahead registers plus the edges of reads
  // on their way, so a read is issued only when its pair will fit. direct
  // is a register that equals pairs_empty & ~read_pending & ~read_landing.
  assign ahead_room  = (ahead_reserved < 4'(READ_AHEAD));
  assign move_direct = direct & ahead_room & (hold_count != 3'd0);
  assign push_direct = push & direct & ahead_room & (hold_count == 3'd0);

  assign want_write = (hold_count >= 3'd2) & ~(direct & ahead_room) & ~pairs_full;
  assign want_read  = ~pairs_empty & (ahead_reserved <= 4'(READ_AHEAD - 2));
  assign write_go   = want_write & ((hold_count >= 3'd3) | ~want_read);
  assign read_go    = want_read & ~write_go;

  // ------------------------------------------------------------------------
  // SRAMs
  // ------------------------------------------------------------------------
  // Each address holds a pair: the even edge's features in one 256x128, the
  // odd edge's in the other, and both descriptors in the 256x64.

  logic         sram_enable;
  logic [7:0]   sram_address;
  logic [127:0] even_features;
  logic [127:0] odd_features;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  descriptors;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sram_enable  = write_go | read_go;
  assign sram_address = write_go ? write_address : read_address;

  esu_sram_256x128 u_even (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_go),
    .address    (sram_address),
    .write_data (hold_edge[0][127:0]),
    .read_data  (even_features)
  );

  esu_sram_256x128 u_odd (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_go),
    .address    (sram_address),
    .write_data (hold_edge[1][127:0]),
    .read_data  (odd_features)
  );

  esu_sram_256x64 u_descriptors (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_go),
    .address    (sram_address),
    .write_data ({8'd0, hold_edge[1][151:128], 8'd0, hold_edge[0][151:128]}),
    .read_data  (descriptors)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= 8'd0;
      read_address  <= 8'd0;
      pair_count    <= 9'd0;
      pairs_empty   <= 1'b1;
      pairs_full    <= 1'b0;
      read_pending  <= 1'b0;
      read_landing  <= 1'b0;
      direct        <= 1'b1;
    end else begin
      read_pending <= read_go;
      read_landing <= read_pending;
      direct       <= pairs_empty & ~write_go & ~read_go & ~read_pending;
      if (write_go) begin
        write_address <= write_address + 8'd1;
        pair_count    <= pair_count + 9'd1;
        pairs_empty   <= 1'b0;
        pairs_full    <= (pair_count == 9'd255);
      end else if (read_go) begin
        read_address <= read_address + 8'd1;
        pair_count   <= pair_count - 9'd1;
        pairs_empty  <= (pair_count == 9'd1);
        pairs_full   <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Holding registers
  // ------------------------------------------------------------------------

  logic [2:0] hold_removed;
  logic [2:0] hold_kept;
  logic       hold_push;

  // The holding registers fill only once the SRAM is full.
  assign accept = (hold_count != 3'(HOLD));

  assign hold_removed = write_go ? 3'd2 : (move_direct ? 3'd1 : 3'd0);
  assign hold_kept    = hold_count - hold_removed;
  assign hold_push    = push & ~push_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 3'd0;
    end else begin
      hold_count <= hold_kept + 3'(hold_push);
    end
  end

  // Each holding register is clocked only in the cycles that load it, and
  // is declared in its own block, because an array written from several
  // processes is read as a memory by the RTL checks.
  for (genvar slot = 0; slot < HOLD; slot++) begin : g_hold
    logic         hold_clk;
    logic         hold_load;
    logic [151:0] hold_next;
    logic [151:0] slot_edge;

    always_comb begin
      hold_load = 1'b1;
      hold_next = push_edge;
      if (hold_push && 3'(slot) == hold_kept) begin
        hold_next = push_edge;
      end else if (slot + 2 < HOLD && hold_removed == 3'd2) begin
        hold_next = hold_edge[(slot + 2) % HOLD];
      end else if (slot + 1 < HOLD && hold_removed == 3'd1) begin
        hold_next = hold_edge[(slot + 1) % HOLD];
      end else begin
        hold_load = 1'b0;
      end
    end

    esu_clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_load),
      .scan_enable (scan_enable),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      slot_edge <= hold_next;
    end

    assign hold_edge[slot] = slot_edge;
  end

  // ------------------------------------------------------------------------
  // Read-ahead registers
  // ------------------------------------------------------------------------

  logic [3:0]   ahead_kept;
  logic [151:0] incoming_first;
  logic [151:0] incoming_second;
  logic [1:0]   incoming_count;

  assign ahead_kept = ahead_count - 4'(pop);

  always_comb begin
    incoming_first  = move_direct ? hold_edge[0] : push_edge;
    incoming_second = {descriptors[55:32], odd_features};
    incoming_count  = 2'd0;
    if (read_landing) begin
      incoming_first = {descriptors[23:0], even_features};
      incoming_count = 2'd2;
    end else if (move_direct || push_direct) begin
      incoming_count = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_count    <= 4'd0;
      ahead_reserved <= 4'd0;
    end else begin
      ahead_count    <= ahead_kept + 4'(incoming_count);
      ahead_reserved <= ahead_reserved - 4'(pop) + (read_go ? 4'd2 : 4'd0) + 4'(move_direct | push_direct);
    end
  end

  // Each read-ahead register is clocked only in the cycles that load it.
  for (genvar slot = 0; slot < READ_AHEAD; slot++) begin : g_ahead
    logic         ahead_clk;
    logic         ahead_load;
    logic [151:0] ahead_next;
    logic [151:0] slot_edge;

    always_comb begin
      ahead_load = 1'b1;
      ahead_next = incoming_first;
      if (incoming_count != 2'd0 && 4'(slot) == ahead_kept) begin
        ahead_next = incoming_first;
      end else if (incoming_count == 2'd2 && 4'(slot) == ahead_kept + 4'd1) begin
        ahead_next = incoming_second;
      end else if (slot + 1 < READ_AHEAD && pop) begin
        ahead_next = ahead_edge[(slot + 1) % READ_AHEAD];
      end else begin
        ahead_load = 1'b0;
      end
    end

    esu_clock_gate u_gate (
      .clk         (clk),
      .enable      (ahead_load),
      .scan_enable (scan_enable),
      .gated_clk   (ahead_clk)
    );

    always_ff @(posedge ahead_clk) begin
      slot_edge <= ahead_next;
    end

    assign ahead_edge[slot] = slot_edge;
  end

  assign head_valid = (ahead_count != 4'd0);
  assign head_edge  = ahead_edge[0];

  // ------------------------------------------------------------------------
  // Fill
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= 10'd0;
      empty  <= 1'b1;
    end else begin
      stored <= stored + 10'(push) - 10'(pop);
      empty  <= (stored + 10'(push) - 10'(pop)) == 10'd0;
    end
  end

`ifndef SYNTHESIS
  // Checks start once the reset has been held for four cycles, because a
  // run from an unknown state clocks random values, the reset synchronizer's
  // own included, before the reset takes effect.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_cycles == 3'd4) begin
      checks_armed <= 1'b1;
    end
  end
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(push && !accept))
        else $error("esu_lane_queue: push while the holding registers are full");
      assert (direct == (pairs_empty & ~read_pending & ~read_landing))
        else $error("esu_lane_queue: direct flag out of step");
      assert (!(pop && !head_valid))
        else $error("esu_lane_queue: pop while the read-ahead registers are empty");
    end
  end
`endif

endmodule
