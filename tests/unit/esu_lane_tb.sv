// ==========================================================================
// esu_lane_tb.sv  unit testbench of the lane partition
// ==========================================================================

module esu_lane_tb;

  import esu_tables_pkg::*;

  parameter int FEATURE_COLUMNS = 8;

  localparam int PASSES      = (FEATURE_COLUMNS >= 8) ? 1 : 2;
  localparam int STAGE_LIMIT = 18;
  localparam int QUEUE_LIMIT = 512;

  // ------------------------------------------------------------------------
  // Clock, reset and device
  // ------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic [607:0] beat_data;
  logic [95:0]  beat_node;
  logic [3:0]   beat_mask;
  logic [15:0]  cfg_leaky_slope;
  logic         part_valid;
  logic         part_ready;
  logic [5:0]   part_tag;
  logic         part_split;
  logic [295:0] part_data;
  logic         credit_taken;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  initial clk = 1'b0;
  always #1 clk = ~clk;

  esu_lane #(
    .FEATURE_COLUMNS (FEATURE_COLUMNS)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_data       (beat_data),
    .beat_node       (beat_node),
    .beat_mask       (beat_mask),
    .cfg_leaky_slope (cfg_leaky_slope),
    .part_valid      (part_valid),
    .part_ready      (part_ready),
    .part_tag        (part_tag),
    .part_split      (part_split),
    .part_data       (part_data),
    .credit_taken    (credit_taken),
    .scan_enable     (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  // ------------------------------------------------------------------------
  // Reference arithmetic
  // ------------------------------------------------------------------------

  function automatic int to_fixed(input logic [15:0] value);
    int exponent;
    int mantissa;
    int magnitude;
    exponent = int'(value[14:7]);
    mantissa = 128 + int'(value[6:0]);
    if (exponent == 0) begin
      magnitude = 0;
    end else if (exponent >= 135) begin
      magnitude = 65535;
    end else if (exponent >= 126) begin
      magnitude = mantissa << (exponent - 126);
    end else if (126 - exponent >= 8) begin
      magnitude = 0;
    end else begin
      magnitude = mantissa >> (126 - exponent);
    end
    return value[15] ? -magnitude : magnitude;
  endfunction

  function automatic int leaky_score(input logic [15:0] source, input logic [15:0] destination,
                                     input logic [15:0] slope);
    longint sum;
    longint activated;
    sum = longint'(to_fixed(source)) + longint'(to_fixed(destination));
    if (sum >= 0) begin
      activated = sum;
    end else begin
      activated = (sum * longint'(slope)) >>> 16;
    end
    if (activated > 32767) begin
      activated = 32767;
    end
    if (activated < -32768) begin
      activated = -32768;
    end
    return int'(activated);
  endfunction

  function automatic longint scale_feature(input logic [15:0] value, input logic [7:0] fraction);
    int     exponent;
    int     mantissa;
    longint product;
    longint magnitude;
    exponent = int'(value[14:7]);
    mantissa = 128 + int'(value[6:0]);
    product  = longint'(mantissa) * longint'(EXP2_TABLE[fraction]);
    if (exponent == 0) begin
      magnitude = 0;
    end else if (exponent == 255) begin
      magnitude = 64'd2147483647;
    end else if (exponent >= 133) begin
      magnitude = (exponent - 133 >= 9) ? 64'd2147483648 : (product << (exponent - 133));
      if (magnitude > 64'd2147483647) begin
        magnitude = 64'd2147483647;
      end
    end else if (133 - exponent >= 24) begin
      magnitude = 0;
    end else begin
      magnitude = product >> (133 - exponent);
    end
    return value[15] ? -magnitude : magnitude;
  endfunction

  function automatic longint saturate(input longint value);
    if (value > 64'sd2147483647) begin
      return 64'sd2147483647;
    end
    if (value < -64'sd2147483648) begin
      return -64'sd2147483648;
    end
    return value;
  endfunction

  // ------------------------------------------------------------------------
  // Traffic and expected partials
  // ------------------------------------------------------------------------

  typedef struct {
    logic [607:0] data;
    logic [95:0]  node;
    int           slots;
    int           lane [4];
  } beat_record;

  typedef struct {
    logic [5:0]   tag;
    logic         split;
    logic [295:0] data;
  } partial_record;

  beat_record    beats [$];
  partial_record expected [$];
  beat_record    building;
  int            building_slots;
  int            lane_index;
  int            next_tag;
  int            early_close_percent;
  logic [15:0]   slope_setting;
  int            edges_for_lane;

  function automatic logic [15:0] random_bf16(input int low, input int high);
    logic [15:0] value;
    int          pick;
    pick = $urandom_range(0, 99);
    value[15]   = 1'($urandom_range(0, 1));
    value[6:0]  = 7'($urandom);
    value[14:7] = 8'($urandom_range(low, high));
    if (pick == 0) begin
      value[14:7] = 8'd0;
    end else if (pick == 1) begin
      value[14:7] = 8'd255;
    end
    return value;
  endfunction

  task automatic close_beat();
    if (building_slots != 0) begin
      building.slots = building_slots;
      beats.push_back(building);
    end
    building       = '{default: '0};
    building_slots = 0;
  endtask

  // Appends one node's edges to the beat stream and its partial for the
  // lane under test, computed edge by edge from the number formats.
  task automatic add_node(input int degree, input int threshold, input int whole_lane);
    logic        split;
    logic [5:0]  tag;
    logic [15:0] destination;
    int          count;
    int          maximum;
    longint      sum [9];
    logic [295:0] packed_sum;
    partial_record record;

    split       = (degree > threshold);
    tag         = 6'(next_tag);
    next_tag    = (next_tag + (split ? 4 : 1)) % 64;
    destination = random_bf16(118, 134);
    count       = 0;
    maximum     = 0;

    for (int index = 0; index < degree; index++) begin
      int           slot;
      int           lane;
      logic [127:0] features;
      logic [15:0]  source;

      slot   = building_slots;
      lane   = split ? slot : whole_lane;
      source = random_bf16(118, 134);
      for (int column = 0; column < 8; column++) begin
        features[16*column +: 16] = random_bf16(100, 150);
      end

      building.data[152*slot +: 128]     = features;
      building.data[152*slot + 128 +: 16] = source;
      building.data[152*slot + 144]      = 1'b1;
      building.data[152*slot + 145]      = (index == degree - 1);
      building.data[152*slot + 146 +: 6] = 6'($urandom);
      building.node[24*slot +: 16]       = destination;
      building.node[24*slot + 16 +: 6]   = tag;
      building.node[24*slot + 22]        = split;
      building.node[24*slot + 23]        = (index == degree - 1);
      building.lane[slot]                = lane;
      building_slots++;

      if (lane == lane_index) begin
        int          score;
        int          integer_part;
        logic [7:0]  fraction;
        int          distance;
        longint      scaled [9];

        score        = leaky_score(source, destination, slope_setting);
        integer_part = score >>> 8;
        fraction     = 8'(score);
        for (int column = 0; column < 8; column++) begin
          scaled[column] = scale_feature(features[16*column +: 16], fraction);
        end
        scaled[8] = longint'(EXP2_TABLE[fraction]) << 1;

        if (count == 0) begin
          maximum = integer_part;
          for (int column = 0; column < 9; column++) begin
            sum[column] = scaled[column];
          end
        end else begin
          distance = (integer_part > maximum) ? integer_part - maximum : maximum - integer_part;
          if (distance > 31) begin
            distance = 31;
          end
          for (int column = 0; column < 9; column++) begin
            if (integer_part > maximum) begin
              sum[column] = saturate((sum[column] >>> distance) + scaled[column]);
            end else begin
              sum[column] = saturate(sum[column] + (scaled[column] >>> distance));
            end
          end
          if (integer_part > maximum) begin
            maximum = integer_part;
          end
        end
        count++;
        edges_for_lane++;
      end

      if (building_slots == 4 || $urandom_range(0, 99) < early_close_percent) begin
        close_beat();
      end
    end

    if (count != 0) begin
      packed_sum[7:0] = 8'(maximum);
      for (int column = 0; column < 9; column++) begin
        packed_sum[32*column + 8 +: 32] = 32'(sum[column]);
      end
      record.tag   = split ? 6'(tag + 6'(lane_index)) : tag;
      record.split = split;
      record.data  = packed_sum;
      expected.push_back(record);
    end
  endtask

  // ------------------------------------------------------------------------
  // Router model
  // ------------------------------------------------------------------------
  // Forwards the longest run of the head beat that keeps the lane's staging
  // model and queued count within their limits. Other lanes may refuse a slot
  // at random, which splits beats over several cycles. A slot's last flag is
  // shown only in the cycle that forwards it.

  int stage_model;
  int queued;
  int forwarded_total;
  int credits;
  int block_percent;
  int next_slot;
  int ready_mode;
  int ready_low_left;

  task automatic drive_cycle();
    int          run_end;
    int          forwarded;
    logic [3:0]  mask;
    logic [95:0] node;

    mask      = 4'd0;
    node      = '0;
    forwarded = 0;
    queued    = forwarded_total - credits;

    if (beats.size() != 0) begin
      beat_record head;
      head    = beats[0];
      run_end = next_slot;
      while (run_end < head.slots) begin
        int extra;
        extra = (head.lane[run_end] == lane_index) ? 1 : 0;
        if (stage_model + forwarded + extra - (stage_model > 0 ? 1 : 0) > STAGE_LIMIT) begin
          break;
        end
        if (queued + forwarded + extra > QUEUE_LIMIT) begin
          break;
        end
        if (head.lane[run_end] != lane_index && $urandom_range(0, 99) < block_percent) begin
          break;
        end
        forwarded += extra;
        run_end++;
      end
      for (int slot = 0; slot < 4; slot++) begin
        node[24*slot +: 23] = head.node[24*slot +: 23];
        if (slot >= next_slot && slot < run_end) begin
          node[24*slot + 23] = head.node[24*slot + 23];
          mask[slot]         = (head.lane[slot] == lane_index);
        end
      end
      beat_data = head.data;
      next_slot = run_end;
      if (next_slot == head.slots) begin
        void'(beats.pop_front());
        next_slot = 0;
      end
    end else begin
      beat_data = {19{$urandom}};
    end

    beat_node       = node;
    beat_mask       = mask;
    stage_model     = stage_model + forwarded - (stage_model > 0 ? 1 : 0);
    forwarded_total = forwarded_total + forwarded;

    case (ready_mode)
      0: part_ready = 1'b1;
      1: part_ready = 1'($urandom_range(0, 1));
      default: begin
        if (ready_low_left > 0) begin
          ready_low_left--;
          part_ready = 1'b0;
        end else begin
          part_ready = ($urandom_range(0, 199) != 0);
          if (!part_ready) begin
            ready_low_left = $urandom_range(50, 400);
          end
        end
      end
    endcase
  endtask

  // ------------------------------------------------------------------------
  // Monitor
  // ------------------------------------------------------------------------

  int  cycle;
  int  errors;
  int  partials_checked;
  int  deepest_queue;
  int  first_valid_cycle;
  int  first_credit_cycle;
  int  last_credit_cycle;
  int  busy_cycles;
  int  busy_credits;
  bit  busy_window;
  int  drain_stalls;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (credit_taken) begin
        credits           <= credits + 1;
        last_credit_cycle <= cycle;
        if (first_credit_cycle < 0) begin
          first_credit_cycle <= cycle;
        end
      end
      if (dut.drain_valid && !dut.drain_ready) begin
        drain_stalls <= drain_stalls + 1;
        if (forwarded_total - credits <= QUEUE_LIMIT) begin
          $error("staging drain stalled with %0d edges queued", forwarded_total - credits);
          errors <= errors + 1;
        end
      end
      // credit_taken is a register, so it answers the previous cycle
      busy_window <= (dut.u_queue.stored > 10'd16) && !dut.stall;
      if (busy_window) begin
        busy_cycles  <= busy_cycles + 1;
        busy_credits <= busy_credits + int'(credit_taken);
      end
      if (int'(dut.u_queue.stored) > deepest_queue) begin
        deepest_queue <= int'(dut.u_queue.stored);
      end
      if (part_valid && first_valid_cycle < 0) begin
        first_valid_cycle <= cycle;
      end
      if (part_valid && part_ready) begin
        if (expected.size() == 0) begin
          $error("unexpected partial: tag %0d", part_tag);
          errors <= errors + 1;
        end else begin
          partial_record want;
          want = expected.pop_front();
          if (part_tag !== want.tag || part_split !== want.split || part_data !== want.data) begin
            $error("partial %0d differs: tag %0d/%0d split %0b/%0b data %h expected %h",
                   partials_checked, part_tag, want.tag, part_split, want.split, part_data, want.data);
            errors <= errors + 1;
          end
          partials_checked <= partials_checked + 1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Sequences
  // ------------------------------------------------------------------------

  task automatic reset_lane();
    rst_n           = 1'b0;
    beat_data       = '0;
    beat_node       = '0;
    beat_mask       = 4'd0;
    part_ready      = 1'b1;
    cfg_leaky_slope = slope_setting;
    stage_model     = 0;
    forwarded_total = credits;
    next_slot       = 0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic run_until_drained(input int limit);
    int waited;
    close_beat();
    waited = 0;
    while ((beats.size() != 0 || expected.size() != 0) && waited < limit) begin
      @(negedge clk);
      drive_cycle();
      waited++;
    end
    @(negedge clk);
    beat_mask  = 4'd0;
    beat_node  = '0;
    part_ready = 1'b1;
    repeat (4) @(negedge clk);
    if (expected.size() != 0 || beats.size() != 0) begin
      $error("traffic did not drain: %0d partials and %0d beats left", expected.size(), beats.size());
      errors++;
      expected.delete();
      beats.delete();
    end
  endtask

  task automatic set_slope(input logic [15:0] slope);
    slope_setting = slope;
    @(negedge clk);
    cfg_leaky_slope = slope;
    @(negedge clk);
  endtask

  // Single-edge latency
  task automatic check_latency();
    int loaded;
    ready_mode        = 0;
    block_percent     = 0;
    first_valid_cycle = -1;
    add_node(1, 8, lane_index);
    close_beat();
    @(negedge clk);
    drive_cycle();
    // The beat enters the input register at the next rising edge.
    loaded = cycle + 1;
    run_until_drained(200);
    if (first_valid_cycle - loaded != 6 + PASSES - 1) begin
      $error("one-edge latency %0d, expected %0d", first_valid_cycle - loaded, 6 + PASSES - 1);
      errors++;
    end
    $display("FIGURE one_edge_latency_cycles %0d", first_valid_cycle - loaded);
  endtask

  // Back-to-back edges into an empty lane
  task automatic check_burst(input int nodes, input int degree);
    int edges;
    ready_mode          = 0;
    block_percent       = 0;
    early_close_percent = 0;
    first_credit_cycle  = -1;
    edges               = nodes * degree;
    for (int node = 0; node < nodes; node++) begin
      add_node(degree, 8, lane_index);
    end
    run_until_drained(400);
    if (last_credit_cycle - first_credit_cycle != (edges - 1) * PASSES) begin
      $error("burst of %0d edges took %0d cycles into the scale stages", edges,
             last_credit_cycle - first_credit_cycle + 1);
      errors++;
    end
    $display("FIGURE burst_%0d_edges_cycles %0d", edges, last_credit_cycle - first_credit_cycle + 1);
  endtask

  // Split nodes whose lane segment is closed by a slot of another lane
  task automatic check_split_hold();
    ready_mode          = 0;
    block_percent       = 0;
    early_close_percent = 0;
    for (int start = 0; start < 4; start++) begin
      for (int degree = 5; degree <= 13; degree++) begin
        building_slots = start;
        for (int slot = 0; slot < start; slot++) begin
          building.lane[slot] = (lane_index + 1) % 4;
          building.data[152*slot + 144] = 1'b1;
        end
        add_node(degree, 4, 0);
        add_node(1, 4, lane_index);
        close_beat();
      end
    end
    block_percent = 30;
    for (int degree = 5; degree <= 24; degree++) begin
      add_node(degree, 4, 0);
    end
    run_until_drained(2000);
  endtask

  // Long back-pressure on the partial port
  task automatic check_backpressure();
    int low_cycles;
    ready_mode          = 3;
    block_percent       = 0;
    early_close_percent = 0;
    deepest_queue       = 0;
    busy_cycles         = 0;
    busy_credits        = 0;
    for (int node = 0; node < 150; node++) begin
      add_node($urandom_range(1, 8), 8, lane_index);
    end
    low_cycles = 0;
    part_ready = 1'b0;
    while (low_cycles < 700) begin
      @(negedge clk);
      drive_cycle();
      part_ready = 1'b0;
      low_cycles++;
    end
    ready_mode = 0;
    run_until_drained(5000);
    if (deepest_queue <= 100) begin
      $error("FIFO reached only %0d edges under back-pressure", deepest_queue);
      errors++;
    end
    if (busy_credits * PASSES + PASSES <= busy_cycles) begin
      $error("FIFO delivered %0d edges in %0d cycles", busy_credits, busy_cycles);
      errors++;
    end
    $display("FIGURE deepest_fifo_edges %0d", deepest_queue);
    $display("FIGURE fifo_drain_edges %0d cycles %0d", busy_credits, busy_cycles);
  endtask

  // Random traffic
  task automatic random_traffic(input int nodes);
    int threshold;
    threshold           = $urandom_range(4, 8);
    ready_mode          = $urandom_range(0, 2);
    block_percent       = $urandom_range(0, 30);
    early_close_percent = $urandom_range(0, 30);
    for (int node = 0; node < nodes; node++) begin
      int degree;
      int lane;
      degree = ($urandom_range(0, 3) == 0) ? $urandom_range(9, 40) : $urandom_range(1, 8);
      lane   = ($urandom_range(0, 1) == 0) ? lane_index : $urandom_range(0, 3);
      add_node(degree, threshold, lane);
    end
    run_until_drained(40000);
  endtask

  // ------------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------------

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    errors              = 0;
    cycle               = 0;
    partials_checked    = 0;
    credits             = 0;
    edges_for_lane      = 0;
    next_tag            = 0;
    lane_index          = 2;
    early_close_percent = 0;
    block_percent       = 0;
    ready_mode          = 0;
    ready_low_left      = 0;
    first_valid_cycle   = -1;
    first_credit_cycle  = -1;
    last_credit_cycle   = -1;
    busy_cycles         = 0;
    busy_credits        = 0;
    drain_stalls        = 0;
    building            = '{default: '0};
    building_slots      = 0;
    slope_setting       = 16'h3333;

    reset_lane();

    check_latency();
    check_burst(1, 8);
    check_burst(4, 4);
    check_burst(2, 8);
    check_split_hold();
    check_backpressure();

    for (int round = 0; round < 30; round++) begin
      lane_index = $urandom_range(0, 3);
      set_slope(16'($urandom));
      random_traffic(150);
    end

    repeat (10) @(negedge clk);
    if (credits != edges_for_lane) begin
      $error("credit_taken pulsed %0d times for %0d edges", credits, edges_for_lane);
      errors++;
    end
    $display("FIGURE drain_stall_cycles %0d", drain_stalls);
    $display("FIGURE partials_checked %0d", partials_checked);
    $display("FIGURE lane_edges %0d", edges_for_lane);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("PASS esu_lane_tb");
    end else begin
      $error("FAIL esu_lane_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
