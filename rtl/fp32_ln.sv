// FP32 natural logarithm by a log2 table with linear interpolation.
module fp32_ln (
  input  logic        clk,
  input  logic [31:0] x,
  output logic [31:0] result
);

  // OPERAND DECODE
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        is_zero, is_nan, is_inf;
  logic        negative;
  logic [7:0]  unbiased;
  logic [7:0]  upper;
  logic [2:0]  upper_msb;

  assign exponent = x[30:23];
  assign fraction = x[22:0];
  assign is_zero  = exponent == 8'd0;
  assign is_nan   = (exponent == 8'hFF && fraction != 23'd0) || (x[31] && !is_zero);
  assign is_inf   = exponent == 8'hFF;
  assign negative = exponent < 8'd127;
  assign unbiased = exponent - 8'd127;

  // For a negative exponent the magnitude is (-e - 1) * 2^23 + (2^23 - L),
  // and 2^23 - L reaches 2^23 only for an exact power of two, so that carry
  // is taken here from the fraction instead of from the interpolated sum.
  assign upper = negative ? ~unbiased + 8'(fraction == 23'd0) : unbiased;

  always_comb begin
    upper_msb = 3'd0;
    for (int i = 1; i < 7; i++) begin
      if (upper[i]) upper_msb = 3'(i);
    end
  end

  // TABLE LOOKUP
  logic [23:0] table_base;
  logic signed [17:0] table_slope;

  fp_log2_table log2_table (
    .negative,
    .index(fraction[22:16]),
    .base(table_base),
    .slope(table_slope)
  );

  // INTERPOLATION TERMS
  // The complemented table entries add 0xFFFF below the base, which turns
  // the floor of the shifted product into the floor of its negation.
  logic [41:0] rows [17];
  logic [41:0] partial_sum, partial_carry;

  always_comb begin
    for (int i = 0; i < 16; i++) rows[i] = fraction[i] ? 42'(table_slope) << i : 42'd0;
    rows[16] = {2'b00, table_base, {16{negative}}};
  end

  fp_carry_save #(.ROWS(17), .WIDTH(42)) reduce (
    .rows,
    .sum(partial_sum),
    .carry(partial_carry)
  );

  // STAGE 1 REGISTERS
  logic [41:0] partial_sum_q, partial_carry_q;
  logic        negative_q;
  logic [7:0]  upper_q;
  logic [2:0]  upper_msb_q;
  logic        is_zero_q, is_nan_q, is_inf_q;

  always_ff @(posedge clk) begin
    partial_sum_q   <= partial_sum;
    partial_carry_q <= partial_carry;
    negative_q      <= negative;
    upper_q         <= upper;
    upper_msb_q     <= upper_msb;
    is_zero_q       <= is_zero;
    is_nan_q        <= is_nan;
    is_inf_q        <= is_inf;
  end

  // INTERPOLATE
  logic [41:0] interpolated;

  assign interpolated = partial_sum_q + partial_carry_q;

  // STAGE 2 REGISTERS
  logic [22:0] lower_q;
  logic        negative_2q;
  logic [7:0]  upper_2q;
  logic [2:0]  upper_msb_2q;
  logic        is_zero_2q, is_nan_2q, is_inf_2q;

  always_ff @(posedge clk) begin
    lower_q      <= interpolated[38:16];
    negative_2q  <= negative_q;
    upper_2q     <= upper_q;
    upper_msb_2q <= upper_msb_q;
    is_zero_2q   <= is_zero_q;
    is_nan_2q    <= is_nan_q;
    is_inf_2q    <= is_inf_q;
  end

  // ROUND LARGE MAGNITUDES
  logic [30:0] magnitude;
  logic [37:0] right_shifted;
  logic [23:0] kept;
  logic        round_up;
  logic [24:0] rounded;
  logic [7:0]  large_exp;

  assign magnitude     = {upper_2q, lower_q};
  assign right_shifted = {magnitude, 7'd0} >> upper_msb_2q;
  assign kept          = right_shifted[30:7];
  assign round_up      = right_shifted[6] && (right_shifted[5:0] != 6'd0 || kept[0]);
  assign rounded       = {1'b0, kept} + 25'(round_up);
  assign large_exp     = 8'd127 + 8'(upper_msb_2q) + 8'(rounded[24]);

  // NORMALIZE SMALL MAGNITUDES
  logic [5:0]  zero_count;
  logic [31:0] left_shifted;
  logic [7:0]  small_exp;

  fp_leading_zeros #(.WIDTH(32)) count_zeros (
    .value({lower_q, 9'd0}),
    .count(zero_count)
  );

  assign left_shifted = {lower_q, 9'd0} << zero_count[4:0];
  assign small_exp    = 8'd126 - 8'(zero_count);

  // PACK
  logic [31:0] log2_value;

  always_ff @(posedge clk) begin
    if (is_nan_2q)
      log2_value <= attn_pkg::F32_QNAN;
    else if (is_zero_2q)
      log2_value <= attn_pkg::F32_NEG_INF;
    else if (is_inf_2q)
      log2_value <= 32'h7F800000;
    else if (upper_2q != 8'd0)
      log2_value <= {negative_2q, large_exp, rounded[24] ? rounded[23:1] : rounded[22:0]};
    else if (lower_q != 23'd0)
      log2_value <= {negative_2q, small_exp, left_shifted[30:8]};
    else
      log2_value <= 32'd0;
  end

  // SCALE BY LN(2)
  fp32_mul scale (
    .clk,
    .a(log2_value),
    .b(attn_pkg::F32_LN2),
    .product(result)
  );

endmodule
