// ==========================================================================
// esu_trace_tb.sv  port trace of the sustained workload
// ==========================================================================

`timescale 1ps / 1ps

module esu_trace_tb;

  // ------------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------------

  localparam int          CLK_PERIOD_PS     = 1112;
  localparam int          RING_PERIOD_PS    = 5000;
  localparam int          SCAN_PERIOD_PS    = 10000;
  localparam int          CORE_RESET_CYCLES = 16;
  localparam int          RING_RESET_CYCLES = 6;
  localparam int          CORE_RESET_MIN    = 8;
  localparam int          RING_RESET_MIN    = 4;
  localparam int          DRAIN_CYCLES      = 64;
  localparam int          QUIET_LIMIT       = 4000;
  localparam int          STALL_STRETCHES   = 4;
  localparam int          RING_IDLE_PERCENT = 70;
  localparam logic [3:0]  THRESHOLD         = 4'd8;
  localparam logic [8:0]  ADDRESS_SETTINGS  = 9'h000;

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  // clk runs at 1.112 ns so that its edges fall on even picoseconds and the
  // ring and scan clocks' edges on odd ones. No two domains then share a time
  // step, and the order in which they are evaluated cannot depend on how the
  // RTL is written.
  logic clk;
  logic ring_clk;
  logic scan_clk;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_PS / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1;
    forever #(RING_PERIOD_PS / 2) ring_clk = ~ring_clk;
  end

  initial begin
    scan_clk = 1'b0;
    #3;
    forever #(SCAN_PERIOD_PS / 2) scan_clk = ~scan_clk;
  end

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------

  logic         rst_n;
  logic         ring_rst_n;
  logic         scan_mode;
  logic         scan_enable;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         edge_valid;
  logic [607:0] edge_data;
  logic         edge_ready;
  logic         node_valid;
  logic [63:0]  node_desc;
  logic         node_ready;
  logic         result_valid;
  logic [151:0] result_data;
  logic         result_ready;
  logic [4:0]   ring_node_id;
  logic         ring_in_valid;
  logic [47:0]  ring_in_flit;
  logic         ring_out_valid;
  logic [47:0]  ring_out_flit;

  esu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .edge_valid     (edge_valid),
    .edge_data      (edge_data),
    .edge_ready     (edge_ready),
    .node_valid     (node_valid),
    .node_desc      (node_desc),
    .node_ready     (node_ready),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_ready   (result_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_flit   (ring_in_flit),
    .ring_out_valid (ring_out_valid),
    .ring_out_flit  (ring_out_flit)
  );

  // ------------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------------

  // Each process draws from its own generator, so the draws of one clock
  // domain never depend on when the other domain's edges fall.
  longint unsigned workload_state;
  longint unsigned core_state;
  longint unsigned ring_state;

  function automatic logic [63:0] next_random(ref longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int random_range(ref longint unsigned state, input int low, input int high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + int'(next_random(state) % span);
  endfunction

  function automatic logic [15:0] random_bf16(int centre, int spread);
    logic [63:0] bits;
    int          exponent;
    bits = next_random(workload_state);
    if (bits[63:57] == 7'd0) begin
      return {bits[15], 15'd0};
    end
    exponent = centre + random_range(workload_state, -spread, spread);
    return {bits[15], 8'(exponent), bits[6:0]};
  endfunction

  // ------------------------------------------------------------------------
  // Workload
  // ------------------------------------------------------------------------

  logic [63:0]  descriptors [$];
  logic [607:0] beats [$];
  int           beat_edges [$];
  longint       edge_total;
  int           stall_start [STALL_STRETCHES];
  int           stall_length [STALL_STRETCHES];
  int           settings_write_cycle;
  logic [31:0]  settings_word;

  // Degrees 4 to 64, edges packed four to a beat across node boundaries
  task automatic build_workload(longint edge_target);
    logic [23:0]  id;
    logic [15:0]  destination;
    logic [127:0] row;
    logic [607:0] beat;
    int           degree;
    int           number;
    int           fill;

    id = 24'(next_random(workload_state));
    number = 0;
    fill = 0;
    beat = '0;
    edge_total = 0;

    while (edge_total < edge_target) begin
      degree = random_range(workload_state, 4, 64);
      destination = random_bf16(126, 3);
      descriptors.push_back({destination, 24'(degree), id});

      for (int i = 0; i < degree; i++) begin
        for (int j = 0; j < 8; j++) begin
          row[16*j +: 16] = random_bf16(127, 6);
        end
        beat[152*fill +: 152] = {6'(number), i == degree - 1, 1'b1, random_bf16(126, 3), row};
        fill++;
        if (fill == 4) begin
          beats.push_back(beat);
          beat_edges.push_back(4);
          beat = '0;
          fill = 0;
        end
      end

      edge_total += degree;
      number++;
      id++;
    end

    if (fill > 0) begin
      beats.push_back(beat);
      beat_edges.push_back(fill);
    end
  endtask

  // result_ready stretches and the SETTINGS write, spread over the run
  // The written slope always differs from the one in force, so the core has
  // to hold assignment and apply the word while edges are in flight.
  task automatic plan_events();
    int span;
    span = beats.size();
    for (int k = 0; k < STALL_STRETCHES; k++) begin
      stall_start[k] = span * (k + 1) / (STALL_STRETCHES + 1) + random_range(workload_state, 0, span / 20);
      stall_length[k] = random_range(workload_state, 8, 200);
    end

    settings_write_cycle = span * CLK_PERIOD_PS / RING_PERIOD_PS / 2 + random_range(workload_state, 0, 50);
    settings_word = {16'(next_random(workload_state)) | 16'h0001, 12'd0, THRESHOLD};
    if (settings_word[31:16] == 16'h3333) settings_word[31:16] = 16'h2000;
  endtask

  function automatic bit result_stalled(longint at_cycle);
    for (int k = 0; k < STALL_STRETCHES; k++) begin
      if (at_cycle >= stall_start[k] && at_cycle < stall_start[k] + stall_length[k]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------------
  // Start
  // ------------------------------------------------------------------------

  int     trace;
  longint seed;
  longint edge_target;
  string  trace_name;

  initial begin
    seed = 1;
    edge_target = 32768;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("edges=%d", edge_target));
    if (!$value$plusargs("trace=%s", trace_name)) begin
      $display("TRACE ERROR: no +trace=FILE given");
      $fatal(1);
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("TRACE ERROR: cannot open %s", trace_name);
      $fatal(1);
    end

    workload_state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'd1;
    core_state = workload_state ^ 64'h0123_4567_89AB_CDEF;
    ring_state = workload_state ^ 64'hFEDC_BA98_7654_3210;
    ring_node_id = 5'(next_random(ring_state));
    build_workload(edge_target);
    plan_events();
    $display("TRACE WORKLOAD seed %0d: %0d nodes, %0d edges, %0d beats, SETTINGS %h at ring cycle %0d",
             seed, descriptors.size(), edge_total, beats.size(), settings_word, settings_write_cycle);
  end

  // ------------------------------------------------------------------------
  // Core ports
  // ------------------------------------------------------------------------

  longint cycle;
  longint last_progress;
  longint first_beat_cycle;
  longint last_beat_cycle;
  longint drain;
  int     beat_next;
  int     descriptor_next;
  int     results;
  longint edges_accepted;

  initial begin
    rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = '0;
    edge_valid = 1'b0;
    edge_data = '0;
    node_valid = 1'b0;
    node_desc = '0;
    result_ready = 1'b1;
  end

  always @(posedge clk) begin
    cycle++;

    // Trace lines start once the reset has been low for its minimum length,
    // because the ports are defined only from then on.
    if (cycle > CORE_RESET_MIN) begin
      $fdisplay(trace, "clk %0d edge_ready=%b node_ready=%b result_valid=%b result_data=%h scan_out=%h",
                cycle, edge_ready, node_ready, result_valid, result_data, scan_out);
    end

    if (cycle == CORE_RESET_CYCLES) rst_n <= 1'b1;
    scan_in <= 16'(next_random(core_state));

    // Edge beats
    if (edge_valid && edge_ready) begin
      if (beat_next == 0) first_beat_cycle = cycle;
      last_beat_cycle = cycle;
      edges_accepted += beat_edges[beat_next];
      beat_next++;
      last_progress = cycle;
    end
    edge_valid <= beat_next < beats.size();
    if (beat_next < beats.size()) edge_data <= beats[beat_next];

    // Descriptors
    if (node_valid && node_ready) begin
      descriptor_next++;
      last_progress = cycle;
    end
    node_valid <= descriptor_next < descriptors.size();
    if (descriptor_next < descriptors.size()) node_desc <= descriptors[descriptor_next];

    // Results
    if (result_valid && result_ready) begin
      results++;
      last_progress = cycle;
    end
    result_ready <= !result_stalled(cycle + 1);

    // End of run
    if (results >= descriptors.size() && beat_next == beats.size()) drain++;
    if (drain == DRAIN_CYCLES) finish_run(results == descriptors.size());
    if (cycle - last_progress > QUIET_LIMIT) finish_run(1'b0);
  end

  // ------------------------------------------------------------------------
  // Ring port
  // ------------------------------------------------------------------------

  longint ring_cycle;

  initial begin
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_flit = '0;
  end

  // Traffic that is not for this stop, responses, and reads and writes of
  // this stop's registers other than SETTINGS
  function automatic logic [47:0] background_flit();
    logic [63:0] bits;
    logic [4:0]  other;
    logic [8:0]  address;
    bits = next_random(ring_state);
    other = ring_node_id + 5'(random_range(ring_state, 1, 31));
    address = 9'(random_range(ring_state, 1, 511));
    case (random_range(ring_state, 0, 4))
      0, 1:    return {bits[47], 1'b0, other, bits[40:0]};
      2:       return {bits[47], 1'b1, bits[45:0]};
      3:       return {1'b0, 1'b0, ring_node_id, 9'(random_range(ring_state, 0, 3)), bits[31:0]};
      default: return {1'b1, 1'b0, ring_node_id, address, bits[31:0]};
    endcase
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;

    // Trace line
    if (ring_cycle > RING_RESET_MIN) begin
      $fdisplay(trace, "ring %0d ring_out_valid=%b ring_out_flit=%h", ring_cycle, ring_out_valid, ring_out_flit);
    end

    if (ring_cycle == RING_RESET_CYCLES) ring_rst_n <= 1'b1;

    // Next flit
    if (ring_cycle == settings_write_cycle) begin
      ring_in_valid <= 1'b1;
      ring_in_flit <= {1'b1, 1'b0, ring_node_id, ADDRESS_SETTINGS, settings_word};
    end else if (ring_cycle > RING_RESET_CYCLES && random_range(ring_state, 0, 99) >= RING_IDLE_PERCENT) begin
      ring_in_valid <= 1'b1;
      ring_in_flit <= background_flit();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_flit <= 48'(next_random(ring_state));
    end
  end

  // ------------------------------------------------------------------------
  // End of run
  // ------------------------------------------------------------------------

  task automatic finish_run(bit complete);
    longint span;
    string  outcome;
    span = last_beat_cycle - first_beat_cycle + 1;
    outcome = "INCOMPLETE";
    if (complete) outcome = "COMPLETE";
    $fclose(trace);
    $display("TRACE %s: %0d clk cycles, %0d ring cycles, %0d of %0d results, %0d of %0d beats",
             outcome, cycle, ring_cycle, results, descriptors.size(), beat_next, beats.size());
    if (beat_next > 0) begin
      $display("TRACE RATE: %0d edges in %0d cycles, %.3f edges per cycle",
               edges_accepted, span, real'(edges_accepted) / real'(span));
    end
    $finish;
  endtask

endmodule
