// ==========================================================================
// esu_lane_accum.sv  running maximum update and partial output queue
// ==========================================================================

module esu_lane_accum #(
  parameter int FEATURE_COLUMNS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          next_valid,
  input  logic                          next_same_edge,
  input  logic [7:0]                    next_integer,

  input  logic                          edge_valid,
  input  logic                          edge_pass_first,
  input  logic                          edge_pass_last,
  input  logic [7:0]                    edge_integer,
  input  logic [5:0]                    edge_entry,
  input  logic                          edge_split,
  input  logic                          edge_segment_last,
  input  logic [32*FEATURE_COLUMNS-1:0] edge_scaled,
  input  logic [FEATURE_COLUMNS-1:0]    edge_negative,
  input  logic [6*FEATURE_COLUMNS-1:0]  edge_zeros,
  input  logic [31:0]                   edge_weight,
  output logic                          stall,

  output logic                          part_valid,
  input  logic                          part_ready,
  output logic [5:0]                    part_tag,
  output logic                          part_split,
  output logic [295:0]                  part_data
);

  localparam int PASSES = (FEATURE_COLUMNS >= 8) ? 1 : 2;
  localparam int SLOTS  = PASSES * FEATURE_COLUMNS;

  // ------------------------------------------------------------------------
  // Update of one accumulator
  // ------------------------------------------------------------------------
  // The scaled value arrives as a ones' complement when negative. Unshifted
  // it needs +1, and shifted right by d it needs +1 only when its magnitude
  // has at least d trailing zeros. A first edge clears the accumulator.

  function automatic logic [31:0] update(
    input logic [31:0] accumulator,
    input logic [31:0] scaled,
    input logic        negative,
    input logic [5:0]  zeros,
    input logic [4:0]  distance,
    input logic        take,
    input logic        first
  );
    logic [31:0] kept;
    logic [31:0] shift_source;
    logic [31:0] direct;
    logic [31:0] shifted;
    logic        carry;
    logic [32:0] sum;
    logic [31:0] result;

    kept         = first ? 32'd0 : accumulator;
    shift_source = take ? kept : scaled;
    direct       = take ? scaled : accumulator;
    shifted      = $signed(shift_source) >>> distance;
    carry        = negative & (take | ({1'b0, distance} <= zeros));
    sum          = {shifted[31], shifted} + {direct[31], direct} + 33'(carry);

    if (sum[32] != sum[31]) begin
      result = sum[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end else begin
      result = sum[31:0];
    end

    return result;
  endfunction

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  logic [7:0]  maximum;
  logic        segment_open;
  logic [31:0] feature_sum [SLOTS];
  logic [31:0] weight_sum;
  logic        done;
  logic [5:0]  done_entry;
  logic        done_split;

  // Each accumulator has its own copy of the update controls, and the
  // maximum has one more, to keep their fan-out out of the loop.
  localparam int LANES = FEATURE_COLUMNS + 1;

  logic        first    [LANES];
  logic        take     [LANES];
  logic [4:0]  distance [LANES];
  logic        take_maximum;

  logic [1:0]  queue_count;
  logic        queue_full;

  assign queue_full = (queue_count == 2'd2);
  assign stall      = done & queue_full;

  // ------------------------------------------------------------------------
  // Look-ahead of the next edge's compare
  // ------------------------------------------------------------------------
  // The compare against the maximum is made one cycle early, for the edge in
  // scale stage 1, against both values the maximum can take after the edge in
  // scale stage 2. The loop through the accumulators then starts from
  // registered shift and select bits.

  logic        applies_maximum;
  logic        open_after;
  logic        greater_than_edge;
  logic        greater_than_maximum;
  logic [8:0]  difference_edge;
  logic [8:0]  difference_maximum;
  logic [7:0]  magnitude_edge;
  logic [7:0]  magnitude_maximum;
  logic [4:0]  distance_edge;
  logic [4:0]  distance_maximum;

  assign applies_maximum = edge_valid & edge_pass_first & take_maximum;
  assign open_after      = (edge_valid & edge_pass_last) ? ~edge_segment_last : segment_open;

  assign greater_than_edge    = $signed(next_integer) > $signed(edge_integer);
  assign greater_than_maximum = $signed(next_integer) > $signed(maximum);

  assign difference_edge    = {next_integer[7], next_integer} - {edge_integer[7], edge_integer};
  assign difference_maximum = {next_integer[7], next_integer} - {maximum[7], maximum};

  assign magnitude_edge    = difference_edge[8] ? 8'(-difference_edge) : difference_edge[7:0];
  assign magnitude_maximum = difference_maximum[8] ? 8'(-difference_maximum) : difference_maximum[7:0];

  assign distance_edge    = (magnitude_edge > 8'd31) ? 5'd31 : magnitude_edge[4:0];
  assign distance_maximum = (magnitude_maximum > 8'd31) ? 5'd31 : magnitude_maximum[4:0];

  logic take_next;

  assign take_next = ~open_after | (applies_maximum ? greater_than_edge : greater_than_maximum);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_maximum <= 1'b1;
    end else if (!stall && next_valid && !next_same_edge) begin
      take_maximum <= take_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        first[lane]    <= 1'b1;
        take[lane]     <= 1'b1;
        distance[lane] <= 5'd0;
      end else if (!stall && next_valid && !next_same_edge) begin
        first[lane]    <= ~open_after;
        take[lane]     <= take_next;
        distance[lane] <= ~open_after ? 5'd0 : (applies_maximum ? distance_edge : distance_maximum);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Running update
  // ------------------------------------------------------------------------

  logic [31:0] feature_next [FEATURE_COLUMNS];
  logic [31:0] weight_next;
  logic        apply;

  assign apply = edge_valid & ~stall;

  for (genvar lane = 0; lane < FEATURE_COLUMNS; lane++) begin : g_feature
    assign feature_next[lane] = update(feature_sum[lane], edge_scaled[32*lane +: 32], edge_negative[lane],
                                       edge_zeros[6*lane +: 6], distance[lane], take[lane], first[lane]);
  end

  assign weight_next = update(weight_sum, edge_weight, 1'b0, 6'd0, distance[FEATURE_COLUMNS],
                              take[FEATURE_COLUMNS], first[FEATURE_COLUMNS]);

  // Each pass updates the front group of slots and moves it to the back, so
  // that after the last pass every column is in its own slot again.
  always_ff @(posedge clk) begin
    if (apply) begin
      for (int slot = 0; slot < SLOTS - FEATURE_COLUMNS; slot++) begin
        feature_sum[slot] <= feature_sum[slot + FEATURE_COLUMNS];
      end
      for (int lane = 0; lane < FEATURE_COLUMNS; lane++) begin
        feature_sum[SLOTS - FEATURE_COLUMNS + lane] <= feature_next[lane];
      end
      if (edge_pass_first) begin
        weight_sum <= weight_next;
        if (take_maximum) begin
          maximum <= edge_integer;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_open <= 1'b0;
      done         <= 1'b0;
    end else if (!stall) begin
      done <= apply & edge_pass_last & edge_segment_last;
      if (apply && edge_pass_last) begin
        segment_open <= ~edge_segment_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (apply && edge_pass_last) begin
      done_entry <= edge_entry;
      done_split <= edge_split;
    end
  end

  // ------------------------------------------------------------------------
  // Partial queue
  // ------------------------------------------------------------------------
  // The head entry is the output register. part_ready only moves the head,
  // and the stall looks at the registered count, to keep the port off the
  // long enable nets of the pipeline.

  logic [302:0] done_partial;
  logic [302:0] spare_partial;
  logic [302:0] head_partial;
  logic [255:0] done_features;
  logic         push;
  logic         pop;

  for (genvar column = 0; column < 8; column++) begin : g_partial
    assign done_features[32*column +: 32] = feature_sum[column];
  end

  assign done_partial = {done_split, done_entry, weight_sum, done_features, maximum};
  assign push         = done & ~queue_full;
  assign pop          = part_valid & part_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else if (pop || !part_valid) begin
      part_valid <= push | (queue_count == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !part_valid) begin
      head_partial <= (queue_count == 2'd2) ? spare_partial : done_partial;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (queue_count - 2'(pop)) != 2'd0) begin
      spare_partial <= done_partial;
    end
  end

  assign part_data  = head_partial[295:0];
  assign part_tag   = head_partial[301:296];
  assign part_split = head_partial[302];

endmodule
