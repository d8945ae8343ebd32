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

  fp_lnadd_table lnadd_table (
    .index(fixed[23:16]),
    .base(table_base),
    .slope(table_slope)
  );

  // STAGE 1 REGISTERS
  logic [23:0] base_q;
  logic signed [19:0] slope_q;
  logic [15:0] step_q;
  logic        is_nan_q, too_large_q;

  always_ff @(posedge clk) begin
    base_q      <= table_base;
    slope_q     <= table_slope;
    step_q      <= fixed[15:0];
    is_nan_q    <= is_nan;
    too_large_q <= too_large;
  end

  // INTERPOLATE
  logic signed [41:0] interpolated;

  assign interpolated = $signed({2'b00, base_q, 16'd0}) + slope_q * $signed({1'b0, step_q});

  // STAGE 2 REGISTERS
  logic [23:0] value_q;
  logic        is_nan_2q, too_large_2q;

  always_ff @(posedge clk) begin
    value_q      <= interpolated[39:16];
    is_nan_2q    <= is_nan_q;
    too_large_2q <= too_large_q;
  end

  // NORMALIZE
  logic [5:0]  zero_count;
  logic [31:0] normalized;

  fp_leading_zeros #(.WIDTH(32)) count_zeros (
    .value({value_q, 8'd0}),
    .count(zero_count)
  );

  assign normalized = {value_q, 8'd0} << zero_count[4:0];

  // PACK
  always_ff @(posedge clk) begin
    if (is_nan_2q)
      result <= attn_pkg::F32_QNAN;
    else if (too_large_2q || value_q == 24'd0)
      result <= 32'd0;
    else
      result <= {1'b0, 8'd126 - 8'(zero_count), normalized[30:8]};
  end

endmodule
