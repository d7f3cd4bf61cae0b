// ==========================================================================
// esu_back_ref_pkg.sv  merge and normalization reference for unit tests
// ==========================================================================

package esu_back_ref_pkg;

  typedef struct {
    logic [7:0]  maximum;
    logic [31:0] acc [9];
  } segment_t;

  typedef logic [31:0] sums_t [9];
  typedef logic [15:0] columns_t [8];

  function automatic longint sign_extend32(logic [31:0] value);
    return longint'($signed(value));
  endfunction

  function automatic logic [31:0] sat32(longint value);
    if (value > 64'sd2147483647) begin
      return 32'h7fff_ffff;
    end
    if (value < -64'sd2147483648) begin
      return 32'h8000_0000;
    end
    return value[31:0];
  endfunction

  // Segments are combined with one shift each to the final maximum
  function automatic sums_t merge(segment_t segments [$]);
    sums_t  result;
    int     node_max;
    longint total;
    int     distance;
    node_max = -1000;
    foreach (segments[s]) begin
      if (int'($signed(segments[s].maximum)) > node_max) begin
        node_max = int'($signed(segments[s].maximum));
      end
    end
    for (int i = 0; i < 9; i++) begin
      total = 0;
      foreach (segments[s]) begin
        distance = node_max - int'($signed(segments[s].maximum));
        if (distance > 31) begin
          distance = 31;
        end
        total += sign_extend32(segments[s].acc[i]) >>> distance;
      end
      result[i] = sat32(total);
    end
    return result;
  endfunction

  function automatic logic [15:0] reciprocal(int index);
    longint divisor;
    divisor = 513 + 2 * index;
    return 16'(((64'd1 << 26) / divisor + 1) >> 1);
  endfunction

  function automatic columns_t normalize(sums_t sums, bit empty);
    columns_t    columns;
    logic [31:0] weight;
    int          zeros;
    logic [31:0] weight_normal;
    int          index;
    longint      recip;
    longint      magnitude;
    longint      product;
    int          top_bit;
    longint      mantissa;
    longint      rest;
    longint      half;
    int          exponent;
    bit          sign;

    if (empty) begin
      foreach (columns[j]) begin
        columns[j] = 16'h0000;
      end
      return columns;
    end

    weight = sums[8];
    zeros  = 0;
    while (zeros < 32 && weight[31 - zeros] == 1'b0) begin
      zeros++;
    end
    weight_normal = weight << zeros;
    index         = int'(weight_normal[30:23]);
    recip         = longint'(reciprocal(index));

    for (int j = 0; j < 8; j++) begin
      sign      = sums[j][31];
      magnitude = sign_extend32(sums[j]);
      if (magnitude < 0) begin
        magnitude = -magnitude;
      end
      product = magnitude * recip;
      if (product == 0) begin
        columns[j] = 16'h0000;
        continue;
      end
      top_bit = 63;
      while (product[top_bit] == 1'b0) begin
        top_bit--;
      end
      exponent = top_bit + zeros + 80;
      if (top_bit >= 8) begin
        mantissa = (product >> (top_bit - 7)) & 127;
        rest     = product & ((64'd1 << (top_bit - 7)) - 1);
        half     = 64'd1 << (top_bit - 8);
        if (rest > half || (rest == half && mantissa[0])) begin
          mantissa++;
        end
        if (mantissa == 128) begin
          mantissa = 0;
          exponent++;
        end
      end else begin
        mantissa = (product << (7 - top_bit)) & 127;
      end
      columns[j] = {sign, 8'(exponent), 7'(mantissa)};
    end
    return columns;
  endfunction

endpackage
