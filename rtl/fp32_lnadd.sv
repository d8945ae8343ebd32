// FP32 ln(1 + exp(-|d|)) by table with linear interpolation, three stages.
module fp32_lnadd (
  input  logic        clk,
  input  logic [31:0] d,
  output logic [31:0] result
);

  // FIXED POINT
  logic [7:0]  exponent;
  logic [23:0] mant;
  logic        is_nan, too_large;
  logic [7:0]  distance;
  logic [23:0] fixed;

  assign exponent  = d[30:23];
  assign mant      = {exponent != 8'd0, d[22:0]};
  assign is_nan    = exponent == 8'hFF && d[22:0] != 23'd0;
  assign too_large = exponent >= 8'd131;
  assign distance  = 8'd130 - exponent;
  assign fixed     = too_large || distance >= 8'd24 ? 24'd0 : mant >> distance[4:0];

  // TABLE LOOKUP
  logic [23:0] table_base;
  logic signed [19:0] table_slope;
  logic [4:0]  table_zeros;

  fp_lnadd_table lnadd_table (
    .index(fixed[23:16]),
    .base(table_base),
    .slope(table_slope),
    .base_zeros(table_zeros)
  );

  // STAGE 1 REGISTERS
  logic [23:0] base_q;
  logic signed [19:0] slope_q;
  logic [15:0] step_q;
  logic [4:0]  zeros_q;
  logic        is_nan_q, too_large_q;

  always_ff @(posedge clk) begin
    base_q      <= table_base;
    slope_q     <= table_slope;
    step_q      <= fixed[15:0];
    zeros_q     <= table_zeros;
    is_nan_q    <= is_nan;
    too_large_q <= too_large;
  end

  // INTERPOLATION TERMS
  logic [41:0] rows [17];
  logic [41:0] partial_sum, partial_carry;

  always_comb begin
    for (int i = 0; i < 16; i++) rows[i] = step_q[i] ? 42'(slope_q) << i : 42'd0;
    rows[16] = {2'b00, base_q, 16'd0};
  end

  fp_carry_save #(.ROWS(17), .WIDTH(42)) reduce (
    .rows,
    .sum(partial_sum),
    .carry(partial_carry)
  );

  // STAGE 2 REGISTERS
  logic [41:0] partial_sum_q, partial_carry_q;
  logic [4:0]  zeros_2q;
  logic        is_nan_2q, too_large_2q;

  always_ff @(posedge clk) begin
    partial_sum_q   <= partial_sum;
    partial_carry_q <= partial_carry;
    zeros_2q        <= zeros_q;
    is_nan_2q       <= is_nan_q;
    too_large_2q    <= too_large_q;
  end

  // NORMALIZE
  // The value lies between the table entries around it, so its leading
  // zeros are those of the base entry or one more.
  logic [41:0] interpolated;
  logic [23:0] value;
  logic [23:0] coarse;
  logic        one_more;
  logic [22:0] fraction;
  logic [7:0]  biased;

  assign interpolated = partial_sum_q + partial_carry_q;
  assign value        = interpolated[39:16];
  assign coarse       = value << zeros_2q;
  assign one_more     = !coarse[23];
  assign fraction     = one_more ? {coarse[21:0], 1'b0} : coarse[22:0];
  assign biased       = 8'd126 - 8'(zeros_2q) - 8'(one_more);

  // PACK
  always_ff @(posedge clk) begin
    if (is_nan_2q)
      result <= attn_pkg::F32_QNAN;
    else if (too_large_2q || value == 24'd0)
      result <= 32'd0;
    else
      result <= {1'b0, biased, fraction};
  end

endmodule
