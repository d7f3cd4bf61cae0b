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

  logic stall;

  // The whole pipeline holds while the result register is full and not
  // taken. Bubbles are not squeezed out, which keeps norm_ready one gate
  // from result_ready.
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

  // ========================================================================
  // Stage 1: leading zeros, normalize, reciprocal
  // ========================================================================

  logic         input_valid;
  logic [23:0]  input_id;
  logic         input_empty;
  logic         input_four;
  logic [31:0]  input_sum [9];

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
    input_id    <= norm_id;
    input_empty <= norm_empty;
    input_four  <= norm_entries[2];
    for (int i = 0; i < 9; i++) begin
      input_sum[i] <= norm_sum[32*i +: 32];
    end
  end

  logic [4:0]   weight_zeros;

  // Only the table index and the low reciprocal bits are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  weight_normal;
  logic [15:0]  reciprocal;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         column_sign [8];
  logic         column_zero [8];
  logic [31:0]  column_magnitude [8];
  logic [4:0]   column_zeros [8];
  logic [31:0]  column_normal [8];

  assign {weight_zeros, weight_normal} = normalize(input_sum[8]);

  esu_recip_rom u_recip (
    .index (weight_normal[30:23]),
    .value (reciprocal)
  );

  // Each column is normalized here as well, so that its product has its
  // leading one at bit 46 or 47 and the rounding stage needs no wide shift.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      column_sign[j]      = input_sum[j][31];
      column_zero[j]      = input_sum[j] == 32'd0;
      column_magnitude[j] = column_sign[j] ? (32'd0 - input_sum[j]) : input_sum[j];
      {column_zeros[j], column_normal[j]} = normalize(column_magnitude[j]);
    end
  end

  // ========================================================================
  // Stage 2: multiplies
  // ========================================================================

  logic         scale_valid;
  logic [23:0]  scale_id;
  logic         scale_empty;
  logic         scale_four;
  logic [14:0]  scale_reciprocal;
  logic         scale_sign [8];
  logic         scale_zero [8];
  logic [30:0]  scale_normal [8];
  logic [7:0]   scale_exponent [8];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      scale_valid <= 1'b0;
    end else if (!stall) begin
      scale_valid <= input_valid;
    end
  end

  // The exponent field is L + lz + 80 with L = 46 + (product bit 47) - the
  // column's own leading zeros. Its fixed part is formed here. Bit 0 of a
  // normalized column is always zero and the reciprocal always has bit 15
  // set, so neither is stored.
  logic scale_clk;

  esu_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (~stall & input_valid),
    .scan_enable (scan_enable),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_id         <= input_id;
    scale_empty      <= input_empty;
    scale_four       <= input_four;
    scale_reciprocal <= reciprocal[14:0];
    for (int j = 0; j < 8; j++) begin
      scale_sign[j]     <= column_sign[j];
      scale_zero[j]     <= column_zero[j];
      scale_normal[j]   <= column_normal[j][31:1];
      scale_exponent[j] <= 8'd126 + 8'(weight_zeros) - 8'(column_zeros[j]);
    end
  end

  logic [46:0]  product [8];

  // Half the product, whose bit 0 is always zero
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      product[j] = 47'(scale_normal[j]) * 47'({1'b1, scale_reciprocal});
    end
  end

  // ========================================================================
  // Stage 3: leading one, rounding, pack
  // ========================================================================

  logic         round_valid;
  logic [23:0]  round_id;
  logic         round_empty;
  logic         round_four;
  logic         round_sign [8];
  logic         round_zero [8];
  logic [46:0]  round_product [8];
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
      round_product[j]  <= product[j];
      round_exponent[j] <= scale_exponent[j];
    end
  end

  logic         high_one [8];
  logic [6:0]   mantissa [8];
  logic         guard [8];
  logic         sticky [8];
  logic         round_up [8];
  logic [7:0]   mantissa_rounded [8];
  logic [7:0]   exponent [8];
  logic [15:0]  column_bf16 [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      high_one[j] = round_product[j][46];
      if (high_one[j]) begin
        mantissa[j] = round_product[j][45:39];
        guard[j]    = round_product[j][38];
        sticky[j]   = |round_product[j][37:0];
      end else begin
        mantissa[j] = round_product[j][44:38];
        guard[j]    = round_product[j][37];
        sticky[j]   = |round_product[j][36:0];
      end
      round_up[j]         = guard[j] & (sticky[j] | mantissa[j][0]);
      mantissa_rounded[j] = {1'b0, mantissa[j]} + {7'd0, round_up[j]};
      exponent[j]         = round_exponent[j] + {7'd0, high_one[j]} + {7'd0, mantissa_rounded[j][7]};
      if (round_empty || round_zero[j]) begin
        column_bf16[j] = 16'h0000;
      end else begin
        column_bf16[j] = {round_sign[j], exponent[j], mantissa_rounded[j][6:0]};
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
