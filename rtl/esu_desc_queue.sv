// ==========================================================================
// esu_desc_queue.sv  512-entry descriptor queue in two SRAM banks
// ==========================================================================

module esu_desc_queue (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_ready,
  input  logic        scan_enable = 1'b0,

  input  logic        node_valid,
  input  logic [63:0] node_desc,
  output logic        node_ready_q,

  output logic        desc_valid,
  output logic [63:0] desc_data,
  input  logic        desc_pop
);

  localparam int         PREFETCH_DEPTH = 4;
  localparam logic [2:0] PREFETCH_FULL  = 3'd4;

  // Entry numbers carry one wrap bit above the 512-entry range. Entry n lives
  // in bank n[0] at address n[8:1].
  logic [9:0]  write_index;
  logic [9:0]  read_index;

  logic        input_valid;
  logic [63:0] input_data;
  logic [9:0]  input_index;
  logic        hold_valid;
  logic [63:0] hold_data;
  logic [9:0]  hold_index;

  logic        read_pending [2];
  logic        read_bank_pending [2];
  logic [63:0] bank_read_data [2];

  logic [63:0] prefetch_data [PREFETCH_DEPTH];
  logic [2:0]  prefetch_count;

  // ------------------------------------------------------------------------
  // Schedule
  // ------------------------------------------------------------------------

  logic        accept;
  logic [9:0]  oldest_unwritten;
  logic        memory_unread;
  logic [1:0]  in_flight;
  logic [2:0]  prefetch_fill;
  logic        read_enable;
  logic        bypass;
  logic        bypass_hold;
  logic        bypass_input;
  logic        write_hold;
  logic        write_input;
  logic        hold_free;
  logic        input_to_hold;
  logic        bank_read [2];
  logic        bank_write [2];
  logic [8:0]  write_entry;
  logic [63:0] write_word;

  assign accept = node_valid & node_ready_q;

  assign oldest_unwritten = hold_valid  ? hold_index :
                            input_valid ? input_index : write_index;
  assign memory_unread    = read_index != oldest_unwritten;

  assign in_flight     = {1'b0, read_pending[0]} + {1'b0, read_pending[1]};
  assign prefetch_fill = prefetch_count + {1'b0, in_flight};

  // Read and bypass
  // The fill test leaves out this cycle's pop to keep the balancer's take
  // decision off the SRAM enables. Four entries still give one read a cycle.
  assign read_enable  = memory_unread & (prefetch_fill < PREFETCH_FULL);
  assign bypass       = ~memory_unread & (in_flight == 2'd0) &
                        (prefetch_count < PREFETCH_FULL) & (hold_valid | input_valid);
  assign bypass_hold  = bypass & hold_valid;
  assign bypass_input = bypass & ~hold_valid;

  // Writes
  // The held entry is written unless the read takes its bank. The entry in
  // the input register then lies in the other bank and is written instead.
  assign write_hold    = hold_valid & ~bypass_hold &
                         (~read_enable | (hold_index[0] != read_index[0]));
  assign hold_free     = ~hold_valid | write_hold | bypass_hold;
  assign write_input   = input_valid & ~bypass_input & ~hold_free &
                         (~read_enable | (input_index[0] != read_index[0]));
  assign input_to_hold = input_valid & ~bypass_input & ~write_input;

  assign write_entry = write_hold ? hold_index[8:0] : input_index[8:0];
  assign write_word  = write_hold ? hold_data : input_data;

  // ------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_read[b]  = read_enable & (read_index[0] == b[0]);
    assign bank_write[b] = (write_hold | write_input) & (write_entry[0] == b[0]);

    esu_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (bank_read[b] | bank_write[b]),
      .write      (bank_write[b]),
      .address    (bank_read[b] ? read_index[8:1] : write_entry[8:1]),
      .write_data (write_word),
      .read_data  (bank_read_data[b])
    );
  end

  // ------------------------------------------------------------------------
  // Input and holding registers
  // ------------------------------------------------------------------------

  logic input_clk;
  logic hold_clk;

  esu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (node_ready_q),
    .scan_enable (scan_enable),
    .gated_clk   (input_clk)
  );

  esu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (input_to_hold),
    .scan_enable (scan_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data  <= node_desc;
    input_index <= write_index;
  end

  always_ff @(posedge hold_clk) begin
    hold_data  <= input_data;
    hold_index <= input_index;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
      hold_valid  <= 1'b0;
      write_index <= 10'd0;
      read_index  <= 10'd0;
    end else begin
      input_valid <= accept;
      if (hold_free) begin
        hold_valid <= input_to_hold;
      end
      write_index <= write_index + {9'd0, accept};
      read_index  <= read_index + {9'd0, read_enable | bypass};
    end
  end

  // Ready
  // At most 512 entries are between the input register and the SRAM read,
  // so no unread entry is written over. The room is found from registers
  // for each outcome of the read and the handshake, and the late read
  // enable and node_valid only pick one.
  logic [9:0] allocated;
  logic       room_below;
  logic       room_same;
  logic       room_above;
  logic       room_next;

  assign allocated  = write_index - read_index;
  assign room_below = allocated - 10'd1 < 10'd512;
  assign room_same  = allocated < 10'd512;
  assign room_above = allocated + 10'd1 < 10'd512;

  always_comb begin
    case ({accept, read_enable | bypass})
      2'b00:   room_next = room_same;
      2'b01:   room_next = room_below;
      2'b10:   room_next = room_above;
      default: room_next = room_same;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      node_ready_q <= 1'b0;
    end else begin
      node_ready_q <= core_ready & room_next;
    end
  end

  // ------------------------------------------------------------------------
  // Prefetch queue
  // ------------------------------------------------------------------------

  logic        land;
  logic [63:0] land_data;
  logic        push;
  logic [63:0] push_data;
  logic        pop;
  logic [2:0]  push_slot;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_pending[0] <= 1'b0;
      read_pending[1] <= 1'b0;
    end else begin
      read_pending[0] <= read_enable;
      read_pending[1] <= read_pending[0];
    end
  end

  always_ff @(posedge clk) begin
    read_bank_pending[0] <= read_index[0];
    read_bank_pending[1] <= read_bank_pending[0];
  end

  assign land      = read_pending[1];
  assign land_data = read_bank_pending[1] ? bank_read_data[1] : bank_read_data[0];

  assign push      = land | bypass;
  assign push_data = land ? land_data : bypass_hold ? hold_data : input_data;
  assign pop       = desc_valid & desc_pop;
  assign push_slot = prefetch_count - {2'd0, pop};

  // An entry loads when the queue moves up or a word lands in it. The last
  // entry has nothing above it and loads only from a push.
  logic        push_here [PREFETCH_DEPTH];
  logic        prefetch_load [PREFETCH_DEPTH];
  logic [63:0] prefetch_next [PREFETCH_DEPTH];

  always_comb begin
    for (int i = 0; i < PREFETCH_DEPTH; i++) begin
      push_here[i] = push && push_slot == i[2:0];
    end
    for (int i = 0; i < PREFETCH_DEPTH - 1; i++) begin
      prefetch_load[i] = pop | push_here[i];
      prefetch_next[i] = push_here[i] ? push_data : prefetch_data[i + 1];
    end
    prefetch_load[PREFETCH_DEPTH - 1] = push_here[PREFETCH_DEPTH - 1];
    prefetch_next[PREFETCH_DEPTH - 1] = push_data;
  end

  for (genvar i = 0; i < PREFETCH_DEPTH; i++) begin : g_prefetch
    logic        entry_clk;
    logic [63:0] entry;

    esu_clock_gate u_gate (
      .clk         (clk),
      .enable      (prefetch_load[i]),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= prefetch_next[i];
    end

    assign prefetch_data[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      prefetch_count <= 3'd0;
    end else begin
      prefetch_count <= prefetch_count + {2'd0, push} - {2'd0, pop};
    end
  end

  assign desc_valid = prefetch_count != 3'd0;
  assign desc_data  = prefetch_data[0];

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
      for (int b = 0; b < 2; b++) begin
        assert (!(bank_read[b] && bank_write[b]))
          else $error("esu_desc_queue: bank %0d read and written in one cycle", b);
      end
      assert (!(input_to_hold && !hold_free))
        else $error("esu_desc_queue: input register blocked");
      assert (!(land && bypass))
        else $error("esu_desc_queue: bypass beside a landing read");
      assert (!(push && !pop && prefetch_count == PREFETCH_FULL))
        else $error("esu_desc_queue: prefetch overflow");
    end
  end
`endif

endmodule
