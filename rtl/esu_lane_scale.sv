// ==========================================================================
// esu_lane_scale.sv  2^F lookup and feature scaling to fixed point
// ==========================================================================

module esu_lane_scale #(
  parameter int FEATURE_COLUMNS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          load,
  input  logic [151:0]                  load_edge,
  output logic                          free,
  input  logic                          stall,
  output logic                          taken,

  output logic                          next_valid,
  output logic                          next_same_edge,
  output logic [7:0]                    next_integer,

  output logic                          edge_valid,
  output logic                          edge_pass_first,
  output logic                          edge_pass_last,
  output logic [7:0]                    edge_integer,
  output logic [5:0]                    edge_entry,
  output logic                          edge_split,
  output logic                          edge_segment_last,
  output logic [32*FEATURE_COLUMNS-1:0] edge_scaled,
  output logic [FEATURE_COLUMNS-1:0]    edge_negative,
  output logic [6*FEATURE_COLUMNS-1:0]  edge_zeros,
  output logic [31:0]                   edge_weight
);

  localparam int PASSES = (FEATURE_COLUMNS >= 8) ? 1 : 2;
  localparam int WIDTH  = 16 * FEATURE_COLUMNS;

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------

  logic         input_valid;
  logic         input_pass;
  logic [127:0] input_features;
  logic [23:0]  input_descriptor;
  logic         input_final;

  assign input_final = (PASSES == 1) | input_pass;
  assign free        = ~input_valid | (~stall & input_final);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_pass  <= 1'b0;
    end else if (load) begin
      input_valid <= 1'b1;
      input_pass  <= 1'b0;
    end else if (input_valid && !stall) begin
      input_valid <= ~input_final;
      input_pass  <= ~input_final;
    end
  end

  // A second pass takes the upper columns, moved down to the multipliers.
  always_ff @(posedge clk) begin
    if (load) begin
      input_features   <= load_edge[127:0];
      input_descriptor <= load_edge[151:128];
    end else if (input_valid && !stall && !input_final) begin
      input_features <= input_features >> WIDTH;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= input_valid & ~stall & ~input_pass;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 1: 2^F and mantissa products in carry-save form
  // ------------------------------------------------------------------------

  // Two copies of the table, each feeding half of the multipliers, to halve
  // the load on its outputs.
  localparam int TABLES = (FEATURE_COLUMNS > 4) ? 2 : 1;

  logic [15:0] power [TABLES];

  for (genvar table_index = 0; table_index < TABLES; table_index++) begin : g_table
    esu_exp2_rom u_exp2 (
      .fraction (input_descriptor[15:8]),
      .value    (power[table_index])
    );
  end

  logic        stage1_valid;
  logic        stage1_pass;
  logic [7:0]  stage1_integer;
  logic [7:0]  stage1_flags;
  logic [15:0] stage1_power;
  logic [23:0] stage1_sum   [FEATURE_COLUMNS];
  logic [23:0] stage1_carry [FEATURE_COLUMNS];
  logic        stage1_sign  [FEATURE_COLUMNS];
  logic        stage1_zero  [FEATURE_COLUMNS];
  logic        stage1_clamp [FEATURE_COLUMNS];
  logic [4:0]  stage1_shift [FEATURE_COLUMNS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (!stall) begin
      stage1_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      stage1_pass    <= input_pass;
      stage1_integer <= input_descriptor[7:0];
      stage1_flags   <= input_descriptor[23:16];
      stage1_power   <= power[0];
    end
  end

  // Radix-4 Booth digits of the mantissa select multiples of the table value.
  // A negative multiple is inverted, and its +1 sits in a free low bit of the
  // next partial product. Everything is taken modulo 2^24.
  for (genvar column = 0; column < FEATURE_COLUMNS; column++) begin : g_product
    logic [15:0] value;
    logic [7:0]  exponent;
    logic [4:0]  right_shift;
    logic [15:0] multiplicand;
    logic [8:0]  booth_bits;
    logic [23:0] partial [5];
    logic [23:0] level1_sum;
    logic [23:0] level1_carry;
    logic [23:0] level2_sum;
    logic [23:0] level2_carry;
    logic [23:0] level3_sum;
    logic [23:0] level3_carry;

    assign value        = input_features[16*column +: 16];
    assign exponent     = value[14:7];
    assign right_shift  = 5'(8'd141 - exponent);
    assign multiplicand = power[(column * TABLES) / FEATURE_COLUMNS];
    assign booth_bits   = {2'b00, value[6:0]};

    always_comb begin
      logic [4:0]  negative;
      negative = 5'd0;
      partial[4] = {1'b0, multiplicand, 7'd0};
      for (int digit = 0; digit < 4; digit++) begin
        logic [2:0]  window;
        logic [16:0] multiple;
        logic [23:0] placed;
        window = (digit == 0) ? {booth_bits[1:0], 1'b0} : booth_bits[2*digit-1 +: 3];
        case (window)
          3'b001, 3'b010, 3'b101, 3'b110: multiple = {1'b0, multiplicand};
          3'b011, 3'b100:                 multiple = {multiplicand, 1'b0};
          default:                        multiple = 17'd0;
        endcase
        negative[digit] = window[2] & ~(window[1] & window[0]);
        placed = negative[digit] ? ~{7'd0, multiple} : {7'd0, multiple};
        partial[digit] = placed << (2 * digit);
      end
      partial[1][0] = negative[0];
      partial[2][2] = negative[1];
      partial[3][4] = negative[2];
    end

    assign level1_sum   = partial[0] ^ partial[1] ^ partial[2];
    assign level1_carry = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
    assign level2_sum   = level1_sum ^ level1_carry ^ partial[3];
    assign level2_carry = ((level1_sum & level1_carry) | (level1_sum & partial[3]) | (level1_carry & partial[3])) << 1;
    assign level3_sum   = level2_sum ^ level2_carry ^ partial[4];
    assign level3_carry = ((level2_sum & level2_carry) | (level2_sum & partial[4]) | (level2_carry & partial[4])) << 1;

    always_ff @(posedge clk) begin
      if (!stall) begin
        stage1_sum[column]   <= level3_sum;
        stage1_carry[column] <= level3_carry;
        stage1_sign[column]  <= value[15];
        stage1_zero[column]  <= (exponent <= 8'd109);
        stage1_clamp[column] <= (exponent >= 8'd142);
        stage1_shift[column] <= right_shift;
      end
    end
  end

  assign next_valid     = stage1_valid;
  assign next_same_edge = stage1_pass;
  assign next_integer   = stage1_integer;

  // ------------------------------------------------------------------------
  // Stage 2: product, shift and clamp
  // ------------------------------------------------------------------------
  // A negative value leaves as its ones' complement with the trailing zero
  // count of its magnitude. The running update adds the missing 1, which
  // keeps a 32-bit negation out of this stage.

  logic        stage2_valid;
  logic        stage2_pass;
  logic [7:0]  stage2_integer;
  logic [7:0]  stage2_flags;
  logic [31:0] stage2_scaled   [FEATURE_COLUMNS];
  logic        stage2_negative [FEATURE_COLUMNS];
  logic [5:0]  stage2_zeros    [FEATURE_COLUMNS];
  logic [31:0] stage2_weight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (!stall) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      stage2_pass    <= stage1_pass;
      stage2_integer <= stage1_integer;
      stage2_flags   <= stage1_flags;
      stage2_weight  <= {15'd0, stage1_power, 1'b0};
    end
  end

  // (P << 8) >> (141 - e) covers the left shifts up to e = 141 as well as
  // the truncating right shifts.
  for (genvar column = 0; column < FEATURE_COLUMNS; column++) begin : g_shift
    logic [23:0] product;
    logic [31:0] shifted;
    logic [31:0] magnitude;
    logic [5:0]  zeros;

    assign product = stage1_sum[column] + stage1_carry[column];
    assign shifted = {product, 8'd0} >> stage1_shift[column];

    always_comb begin
      if (stage1_zero[column]) begin
        magnitude = 32'd0;
      end else if (stage1_clamp[column] || shifted[31]) begin
        magnitude = 32'h7fff_ffff;
      end else begin
        magnitude = shifted;
      end
      zeros = 6'd32;
      for (int bit_index = 31; bit_index >= 0; bit_index--) begin
        if (magnitude[bit_index]) begin
          zeros = 6'(bit_index);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!stall) begin
        stage2_scaled[column]   <= stage1_sign[column] ? ~magnitude : magnitude;
        stage2_negative[column] <= stage1_sign[column];
        stage2_zeros[column]    <= zeros;
      end
    end

    assign edge_scaled[32*column +: 32] = stage2_scaled[column];
    assign edge_negative[column]        = stage2_negative[column];
    assign edge_zeros[6*column +: 6]    = stage2_zeros[column];
  end

  assign edge_valid        = stage2_valid;
  assign edge_pass_first   = ~stage2_pass;
  assign edge_pass_last    = (PASSES == 1) | stage2_pass;
  assign edge_integer      = stage2_integer;
  assign edge_entry        = stage2_flags[5:0];
  assign edge_split        = stage2_flags[6];
  assign edge_segment_last = stage2_flags[7];
  assign edge_weight       = stage2_weight;

endmodule
