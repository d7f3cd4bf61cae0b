// ==========================================================================
// esu_ingress.sv  two-entry edge beat buffer
// ==========================================================================

module esu_ingress (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         core_ready,
  input  logic         scan_enable = 1'b0,

  input  logic         edge_valid,
  input  logic [607:0] edge_data,
  output logic         edge_ready_q,

  output logic         head_valid,
  output logic [607:0] head_data,
  output logic [2:0]   head_slots,
  input  logic         head_pop
);

  logic [607:0] entry_data [2];
  logic         entry_valid [2];
  logic         load_entry [2];
  logic         write_select;
  logic         read_select;
  logic         data_select;

  logic         accept;
  logic         pop;
  logic [1:0]   count;
  logic         write_select_next;
  logic         ready_next;
  logic [2:0]   entry_slots [2];

  assign accept = edge_valid & edge_ready_q;
  assign pop    = head_valid & head_pop;

  // Beat capture
  // Each entry has its own clock gate, enabled by a registered load flag
  // whether or not a beat is offered, so the pins drive the flops directly.
  // The packed slot count is taken from the pins beside the beat, so the
  // router gets it without the valid chain on the head mux. A slot after
  // the first invalid one does not count.
  logic [2:0] edge_slots;

  always_comb begin
    edge_slots = 3'd0;
    if (edge_data[144]) begin
      edge_slots = 3'd1;
      if (edge_data[296]) begin
        edge_slots = 3'd2;
        if (edge_data[448]) begin
          edge_slots = 3'd3;
          if (edge_data[600]) begin
            edge_slots = 3'd4;
          end
        end
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic         entry_clk;
    logic [607:0] beat;
    logic [2:0]   slots;

    esu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_entry[i]),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat  <= edge_data;
      slots <= edge_slots;
    end

    assign entry_data[i]  = beat;
    assign entry_slots[i] = slots;
  end

  // Occupancy
  // Both outcomes of a beat offer are formed from registers, and accept
  // only selects between them at the end, so that edge_valid reaches the
  // occupancy registers through two gates.
  logic [1:0] count_kept;
  logic [1:0] count_taken;
  logic       ready_kept;
  logic       ready_taken;

  assign count             = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
  assign count_kept        = count - {1'b0, pop};
  assign count_taken       = count + 2'd1 - {1'b0, pop};
  assign ready_kept        = core_ready & (count_kept <= 2'd1);
  assign ready_taken       = core_ready & (count_taken <= 2'd1);
  assign write_select_next = write_select ^ accept;
  assign ready_next        = accept ? ready_taken : ready_kept;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_select <= 1'b0;
      read_select  <= 1'b0;
      data_select  <= 1'b0;
      edge_ready_q <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        entry_valid[i] <= 1'b0;
        load_entry[i]  <= 1'b0;
      end
    end else begin
      write_select <= write_select_next;
      read_select  <= read_select ^ pop;
      data_select  <= read_select ^ pop;
      edge_ready_q <= ready_next;
      for (int i = 0; i < 2; i++) begin
        if (accept && write_select == i[0]) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && read_select == i[0]) begin
          entry_valid[i] <= 1'b0;
        end
        load_entry[i] <= accept ? ready_taken & (write_select != i[0])
                                : ready_kept  & (write_select == i[0]);
      end
    end
  end

  // Head beat
  // data_select is a copy of read_select that drives only the 608-bit mux,
  // so that the slot count and head_valid see a light select.
  assign head_valid = entry_valid[read_select];
  assign head_data  = data_select ? entry_data[1] : entry_data[0];

  assign head_slots = head_valid ? entry_slots[read_select] : 3'd0;

`ifndef SYNTHESIS
  // Checks start once the reset has been held for four cycles, because a
  // run from an unknown state clocks random values, the reset synchronizer's
  // own included, before the reset takes effect.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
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
    if (core_rst_n && checks_armed) begin
      assert (!(accept && entry_valid[write_select]))
        else $error("esu_ingress: beat accepted into an occupied entry");
    end
  end
`endif

endmodule
