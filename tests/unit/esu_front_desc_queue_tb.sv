// ==========================================================================
// esu_front_desc_queue_tb.sv  descriptor queue at every fill
// ==========================================================================

module esu_front_desc_queue_tb;

  logic clk = 1'b0;
  logic core_rst_n;
  logic core_ready;

  always #1 clk = ~clk;

  logic        node_valid;
  logic [63:0] node_desc;
  logic        node_ready_q;
  logic        desc_valid;
  logic [63:0] desc_data;
  logic        desc_pop;

  esu_desc_queue u_queue (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .core_ready   (core_ready),
    .node_valid   (node_valid),
    .node_desc    (node_desc),
    .node_ready_q (node_ready_q),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_pop     (desc_pop)
  );

  // ------------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------------

  logic [63:0] expected [$];
  int          errors;
  int          cycle;
  bit          accepted_now;
  bit          popped_now;
  int          fill;
  int          full_level;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // node_ready_q is a register, so it follows core_ready one cycle late
  logic ready_allowed;

  always @(posedge clk) begin
    ready_allowed <= core_rst_n & core_ready;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    accepted_now = 1'b0;
    popped_now   = 1'b0;
    if (core_rst_n) begin
      if (ready_allowed && expected.size() <= 511 && !node_ready_q) begin
        fail($sformatf("node_ready_q low with %0d entries", expected.size()));
      end
      if (desc_valid && desc_pop) begin
        popped_now = 1'b1;
        if (expected.size() == 0) begin
          fail("descriptor out of an empty queue");
        end else if (desc_data != expected.pop_front()) begin
          fail("descriptor out of order");
        end
      end
      if (node_valid && node_ready_q) begin
        accepted_now = 1'b1;
        expected.push_back(node_desc);
      end
    end
    fill = expected.size();
  end

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------

  // Called at a falling edge, returns at the next one with the result
  task automatic step(input bit push, input bit pop);
    node_valid = push;
    node_desc  = {$urandom(), $urandom()};
    desc_pop   = pop;
    @(negedge clk);
  endtask

  task automatic reset_queue();
    @(negedge clk);
    core_rst_n = 1'b0;
    core_ready = 1'b0;
    node_valid = 1'b0;
    desc_pop   = 1'b0;
    repeat (4) @(negedge clk);
    core_rst_n = 1'b1;
    core_ready = 1'b1;
    expected.delete();
    repeat (2) @(negedge clk);
  endtask

  initial begin
    int both;
    int stuck;
    int lost;
    errors = 0;
    cycle  = 0;
    reset_queue();

    // Capacity
    stuck = 0;
    while (stuck < 8) begin
      step(1'b1, 1'b0);
      stuck = accepted_now ? 0 : stuck + 1;
    end
    step(1'b0, 1'b0);
    full_level = fill;
    if (full_level < 512) begin
      fail($sformatf("queue took only %0d descriptors", full_level));
    end

    // One in and one out a cycle at every fill
    lost = 0;
    for (int level = 0; level <= full_level; level++) begin
      reset_queue();
      while (fill < level) begin
        step(1'b1, 1'b0);
      end
      step(1'b0, 1'b0);
      repeat (4) step(1'b0, 1'b0);
      both = 0;
      for (int i = 0; i < 40; i++) begin
        step(1'b1, 1'b1);
        if (i >= 8 && accepted_now && popped_now) begin
          both++;
        end
      end
      if (both != 32) begin
        lost++;
        fail($sformatf("fill %0d: one in and one out in %0d of 32 cycles", level, both));
      end
      while (fill > 0) begin
        step(1'b0, 1'b1);
      end
    end
    $display("RESULT fill_sweep levels 0 to %0d, %0d below one in and one out", full_level, lost);

    // Random traffic in bursts
    reset_queue();
    for (int phase = 0; phase < 60; phase++) begin
      int push_percent;
      int pop_percent;
      push_percent = $urandom_range(100);
      pop_percent  = $urandom_range(100);
      repeat ($urandom_range(3000, 10)) begin
        step($urandom_range(99) < push_percent, $urandom_range(99) < pop_percent);
      end
    end
    while (fill > 0) begin
      step(1'b0, 1'b1);
    end
    step(1'b0, 1'b0);

    // Ports stay closed until core_ready
    @(negedge clk);
    core_ready = 1'b0;
    node_valid = 1'b1;
    repeat (2) @(negedge clk);
    repeat (4) begin
      @(negedge clk);
      if (node_ready_q) begin
        fail("node_ready_q high while core_ready is low");
      end
    end
    node_valid = 1'b0;

    $display("RESULT capacity %0d descriptors", full_level);
    if (errors == 0) begin
      $display("PASS esu_front_desc_queue_tb");
    end else begin
      $display("FAIL esu_front_desc_queue_tb: %0d errors", errors);
      $error("esu_front_desc_queue_tb failed");
    end
    $finish;
  end

endmodule
