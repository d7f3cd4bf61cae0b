// ==========================================================================
// esu_normalizer.sv  reciprocal, eight multiplies and BF16 rounding
// ==========================================================================

module esu_normalizer (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_enable = 1'b0,

  input  logic         norm_valid,
  output logic         norm_ready,
  input  logic [23:0]  norm_id,
  input  logic         norm_empty,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   norm_entries,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [287:0] norm_sum,

  output logic         result_valid_q,
  output logic [151:0] result_data,
  input  logic         result_ready,

  output logic         free_valid,
  output logic [2:0]   free_entries
);

  localparam int PRODUCT_BITS = 47;
  localparam int BOOTH_DIGITS = 9;

  typedef logic [PRODUCT_BITS-1:0] row_t;

  logic stall;

  // The whole pipeline holds while the result register is full and not
  // taken. Bubbles are not squeezed out, so the result port keeps the
  // timing of a plain stalled pipeline.
  assign stall      = result_valid_q & ~result_ready;
  assign norm_ready = ~stall;

  // Leading zeros and left shift in one cascade, halving the width each step
  function automatic logic [36:0] normalize(input logic [31:0] value);
    logic [4:0]  count;
    logic [31:0] shifted;
    shifted  = value;
    count[4] = shifted[31:16] == 16'd0;
    shifted  = count[4] ? {shifted[15:0], 16'd0} : shifted;
    count[3] = shifted[31:24] == 8'd0;
    shifted  = count[3] ? {shifted[23:0], 8'd0} : shifted;
    count[2] = shifted[31:28] == 4'd0;
    shifted  = count[2] ? {shifted[27:0], 4'd0} : shifted;
    count[1] = shifted[31:30] == 2'd0;
    shifted  = count[1] ? {shifted[29:0], 2'd0} : shifted;
    count[0] = ~shifted[31];
    shifted  = count[0] ? {shifted[30:0], 1'd0} : shifted;
    return {count, shifted};
  endfunction

  // Full adders across a row, carries moved up one bit
  function automatic logic [2*PRODUCT_BITS-1:0] compress(input row_t a, input row_t b, input row_t c);
    row_t sum;
    row_t carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {sum, carry};
  endfunction

  // ========================================================================
  // Column magnitudes
  // ========================================================================

  // The negation and the first step of the weight's leading-zero cascade
  // are done ahead of the input register, where the merge's output path has
  // time to spare, to shorten the normalize stage.
  logic         column_negative [8];
  logic [31:0]  column_magnitude [8];
  logic         weight_short;
  logic [31:0]  weight_shifted;

  // Bit i of -x is x[i] ^ (any one below bit i), so the negation needs a
  // prefix OR of log depth and no carry chain.
  function automatic logic [31:0] absolute(input logic [31:0] value);
    logic [31:0] below;
    below = value << 1;
    for (int span = 1; span < 32; span = span * 2) begin
      below = below | (below << span);
    end
    return value[31] ? value ^ below : value;
  endfunction

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      column_negative[j]  = norm_sum[32*j+31];
      column_magnitude[j] = absolute(norm_sum[32*j +: 32]);
    end
  end

  assign weight_short   = norm_sum[287:280] == 8'd0;
  assign weight_shifted = weight_short ? {norm_sum[279:256], 8'd0} : norm_sum[287:256];

  // ========================================================================
  // Stage 1: leading zeros, normalize, reciprocal
  // ========================================================================

  logic         input_valid;
  logic [23:0]  input_id;
  logic         input_empty;
  logic         input_four;
  logic         input_sign [8];
  logic [31:0]  input_magnitude [8];
  logic         input_weight_short;
  logic [31:0]  input_weight;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
    end else if (!stall) begin
      input_valid <= norm_valid;
    end
  end

  logic input_clk;

  esu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (~stall & norm_valid),
    .scan_enable (scan_enable),
    .gated_clk   (input_clk)
  );

  // A node frees one entry or four, so bit 2 alone travels with it
  always_ff @(posedge input_clk) begin
    input_id           <= norm_id;
    input_empty        <= norm_empty;
    input_four         <= norm_entries[2];
    input_weight_short <= weight_short;
    input_weight       <= weight_shifted;
    for (int j = 0; j < 8; j++) begin
      input_sign[j]      <= column_negative[j];
      input_magnitude[j] <= column_magnitude[j];
    end
  end

  logic [3:0]   weight_zeros;

  // Only the table index and the low reciprocal bits are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  weight_normal;
  logic [15:0]  reciprocal;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         column_zero [8];
  logic [4:0]   column_zeros [8];
  logic [31:0]  column_normal [8];

  // The weight sum is at least 65536, so its count is below 16 and the
  // 16-bit step of the cascade is left out. A degree-0 node has no weight,
  // and its result is forced to zero.
  always_comb begin
    logic [31:0] shifted;
    shifted         = input_weight;
    weight_zeros[3] = input_weight_short;
    weight_zeros[2] = shifted[31:28] == 4'd0;
    shifted         = weight_zeros[2] ? {shifted[27:0], 4'd0} : shifted;
    weight_zeros[1] = shifted[31:30] == 2'd0;
    shifted         = weight_zeros[1] ? {shifted[29:0], 2'd0} : shifted;
    weight_zeros[0] = ~shifted[31];
    weight_normal   = weight_zeros[0] ? {shifted[30:0], 1'd0} : shifted;
  end

  esu_recip_rom u_recip (
    .index (weight_normal[30:23]),
    .value (reciprocal)
  );

  // Each column is normalized here as well, so that its product has its
  // leading one at bit 46 or 47 and the rounding stage needs no wide shift.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      column_zero[j] = input_magnitude[j] == 32'd0;
      {column_zeros[j], column_normal[j]} = normalize(input_magnitude[j]);
    end
  end

  // ========================================================================
  // Stage 2: partial products in carry-save form
  // ========================================================================

  logic         scale_valid;
  logic [23:0]  scale_id;
  logic         scale_empty;
  logic         scale_four;
  logic [14:0]  scale_reciprocal;
  logic [3:0]   scale_weight_zeros;
  logic         scale_sign [8];
  logic         scale_zero [8];
  logic [30:0]  scale_normal [8];
  logic [4:0]   scale_column_zeros [8];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      scale_valid <= 1'b0;
    end else if (!stall) begin
      scale_valid <= input_valid;
    end
  end

  // Bit 0 of a normalized column is always zero and the reciprocal always
  // has bit 15 set, so neither is stored.
  logic scale_clk;

  esu_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (~stall & input_valid),
    .scan_enable (scan_enable),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_id           <= input_id;
    scale_empty        <= input_empty;
    scale_four         <= input_four;
    scale_reciprocal   <= reciprocal[14:0];
    scale_weight_zeros <= weight_zeros;
    for (int j = 0; j < 8; j++) begin
      scale_sign[j]         <= input_sign[j];
      scale_zero[j]         <= column_zero[j];
      scale_normal[j]       <= column_normal[j][31:1];
      scale_column_zeros[j] <= column_zeros[j];
    end
  end

  // Radix-4 Booth rows
  // The reciprocal is recoded into nine digits from -2 to 2, and each row
  // is the column times one digit. A negative row is the complement, and
  // its +1 is placed in a free low bit of the next row. The top digit is
  // always +1, so the last row needs no such bit.
  logic [18:0]  multiplier;
  logic         digit_negative [BOOTH_DIGITS];
  logic         digit_one [BOOTH_DIGITS];
  logic         digit_two [BOOTH_DIGITS];
  row_t         product_sum [8];
  row_t         product_carry [8];
  logic [7:0]   scale_exponent [8];

  assign multiplier = {2'b00, 1'b1, scale_reciprocal, 1'b0};

  always_comb begin
    for (int i = 0; i < BOOTH_DIGITS; i++) begin
      logic [2:0] bits;
      bits              = multiplier[2*i +: 3];
      digit_negative[i] = bits[2];
      digit_one[i]      = bits[1] ^ bits[0];
      digit_two[i]      = (bits == 3'b100) | (bits == 3'b011);
    end
  end

  // Nine rows reduced to two by full adders (9, 6, 4, 3, 2). The
  // carry-propagate add is left to stage 3, together with the rounding.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      row_t rows [BOOTH_DIGITS];
      row_t level1 [6];
      row_t level2 [4];
      row_t level3 [3];

      for (int i = 0; i < BOOTH_DIGITS; i++) begin
        row_t magnitude;
        magnitude = '0;
        if (digit_one[i]) begin
          magnitude = row_t'(scale_normal[j]);
        end else if (digit_two[i]) begin
          magnitude = row_t'(scale_normal[j]) << 1;
        end
        rows[i] = (digit_negative[i] ? ~magnitude : magnitude) << (2 * i);
        if (i > 0) begin
          rows[i][2*i-2] = digit_negative[i-1];
        end
      end

      for (int g = 0; g < 3; g++) begin
        {level1[2*g], level1[2*g+1]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
      end

      for (int g = 0; g < 2; g++) begin
        {level2[2*g], level2[2*g+1]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
      end

      {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
      level3[2] = level2[3];

      {product_sum[j], product_carry[j]} = compress(level3[0], level3[1], level3[2]);
    end
  end

  // The exponent field is L + lz + 80 with L = 46 + (product bit 47) - the
  // column's own leading zeros. Its fixed part is formed here.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      scale_exponent[j] = 8'd126 + 8'(scale_weight_zeros) - 8'(scale_column_zeros[j]);
    end
  end

  // ========================================================================
  // Stage 3: final add, leading one, rounding, pack
  // ========================================================================

  logic         round_valid;
  logic [23:0]  round_id;
  logic         round_empty;
  logic         round_four;
  logic         round_sign [8];
  logic         round_zero [8];
  row_t         round_sum [8];
  row_t         round_carry [8];
  logic [7:0]   round_exponent [8];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      round_valid <= 1'b0;
    end else if (!stall) begin
      round_valid <= scale_valid;
    end
  end

  logic round_clk;

  esu_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (~stall & scale_valid),
    .scan_enable (scan_enable),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_id    <= scale_id;
    round_empty <= scale_empty;
    round_four  <= scale_four;
    for (int j = 0; j < 8; j++) begin
      round_sign[j]     <= scale_sign[j];
      round_zero[j]     <= scale_zero[j];
      round_sum[j]      <= product_sum[j];
      round_carry[j]    <= product_carry[j];
      round_exponent[j] <= scale_exponent[j];
    end
  end

  logic [9:0]   product_high [8];
  logic         high_one [8];
  logic         round_up_high [8];
  logic         round_up_low [8];
  logic [14:0]  field_high [8];
  logic [14:0]  field_low [8];
  logic [15:0]  column_bf16 [8];

  // Low bits of a sum that are all zero
  // Bit i of sum + carry is zero exactly when sum[i] ^ carry[i] equals the
  // carry that the bits below pass up in that case, sum[i-1] | carry[i-1].
  // No carry chain is needed, so the sticky bits are ready with the add.
  function automatic logic [37:0] zero_bits(input row_t sum, input row_t carry);
    logic [37:0] zero;
    zero[0] = ~(sum[0] ^ carry[0]);
    for (int i = 1; i < 38; i++) begin
      zero[i] = ~(sum[i] ^ carry[i] ^ (sum[i-1] | carry[i-1]));
    end
    return zero;
  endfunction

  // Carries of sum + carry into bits 46:37, by a prefix tree of log depth
  function automatic logic [9:0] upper_carries(input row_t sum, input row_t carry);
    row_t generate_bits;
    row_t propagate_bits;
    generate_bits  = sum & carry;
    propagate_bits = sum ^ carry;
    for (int span = 1; span < PRODUCT_BITS; span = span * 2) begin
      for (int i = PRODUCT_BITS - 1; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    return generate_bits[45:36];
  endfunction

  // Mantissa plus one bit, with the carry out on top. The exponent sums
  // beside it come from the register, early in the cycle.
  function automatic logic [14:0] round_field(input logic [7:0] exponent_field, input logic [7:0] exponent_next,
                                              input logic [6:0] mantissa, input logic round_up);
    logic [6:0] flip;
    flip[0] = round_up;
    for (int i = 1; i < 7; i++) begin
      flip[i] = flip[i-1] & mantissa[i-1];
    end
    return {(flip[6] & mantissa[6]) ? exponent_next : exponent_field, mantissa ^ flip};
  endfunction

  // Only bits 46:37 of the final sum are needed. Both roundings are formed
  // at once, and bit 46 picks one.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [37:0] zero;
      logic [9:0]  carry_in;
      logic [7:0]  exponent_plus_one;
      logic [7:0]  exponent_plus_two;
      zero              = zero_bits(round_sum[j], round_carry[j]);
      carry_in          = upper_carries(round_sum[j], round_carry[j]);
      exponent_plus_one = round_exponent[j] + 8'd1;
      exponent_plus_two = round_exponent[j] + 8'd2;
      product_high[j]   = round_sum[j][46:37] ^ round_carry[j][46:37] ^ carry_in;
      high_one[j]       = product_high[j][9];
      round_up_high[j]  = product_high[j][1] & (~&zero[37:0] | product_high[j][2]);
      round_up_low[j]   = product_high[j][0] & (~&zero[36:0] | product_high[j][1]);
      field_high[j]     = round_field(exponent_plus_one, exponent_plus_two, product_high[j][8:2], round_up_high[j]);
      field_low[j]      = round_field(round_exponent[j], exponent_plus_one, product_high[j][7:1], round_up_low[j]);
      if (round_empty || round_zero[j]) begin
        column_bf16[j] = 16'h0000;
      end else if (high_one[j]) begin
        column_bf16[j] = {round_sign[j], field_high[j]};
      end else begin
        column_bf16[j] = {round_sign[j], field_low[j]};
      end
    end
  end

  // ========================================================================
  // Result register and entry release
  // ========================================================================

  logic         result_four;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      result_valid_q <= 1'b0;
    end else if (!stall) begin
      result_valid_q <= round_valid;
    end
  end

  logic result_clk;

  esu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (~stall & round_valid),
    .scan_enable (scan_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_four       <= round_four;
    result_data[23:0] <= round_id;
    for (int j = 0; j < 8; j++) begin
      result_data[16*j+24 +: 16] <= column_bf16[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= result_valid_q & result_ready;
    end
  end

  logic         free_four;

  always_ff @(posedge clk) begin
    if (result_valid_q && result_ready) begin
      free_four <= result_four;
    end
  end

  assign free_entries = free_four ? 3'd4 : 3'd1;

endmodule
