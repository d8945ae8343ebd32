// FP32 natural exponential by a base-2 table with linear interpolation.
module fp32_exp (
  input  logic        clk,
  input  logic [31:0] x,
  output logic [31:0] result
);

  // SCALE BY LOG2(E)
  logic [31:0] scaled;

  fp32_mul scale (
    .clk,
    .a(x),
    .b(attn_pkg::F32_LOG2E),
    .product(scaled)
  );

  // FIXED POINT
  // The shifted significand carries 24 extra fraction bits, and any of them
  // set moves a negative value one step down so the integer is an exact floor.
  logic        sign;
  logic [7:0]  exponent;
  logic [23:0] mant;
  logic        is_nan, too_large;
  logic [4:0]  shift;
  logic [53:0] shifted;
  logic [29:0] magnitude;
  logic        inexact;
  logic [30:0] fixed;

  assign sign      = scaled[31];
  assign exponent  = scaled[30:23];
  assign mant      = {exponent != 8'd0, scaled[22:0]};
  assign is_nan    = exponent == 8'hFF && scaled[22:0] != 23'd0;
  assign too_large = exponent >= 8'd134;
  assign shift     = 5'(exponent - 8'd103);
  assign shifted   = exponent >= 8'd103 ? {30'd0, mant} << shift : 54'd0;
  assign magnitude = too_large ? 30'd0 : shifted[53:24];
  assign inexact   = exponent >= 8'd103 ? shifted[23:0] != 24'd0 : mant != 24'd0;
  assign fixed     = sign ? ~{1'b0, magnitude} + 31'(!inexact) : {1'b0, magnitude};

  // RANGE
  logic overflow, underflow;

  assign overflow  = !sign && too_large;
  assign underflow = sign && (too_large || $signed(fixed[30:23]) < -8'sd126);

  // TABLE LOOKUP
  logic [22:0] table_base;
  logic signed [17:0] table_slope;

  fp_exp_table exp_table (
    .index(fixed[22:16]),
    .base(table_base),
    .slope(table_slope)
  );

  // STAGE 4 REGISTERS
  logic [22:0] base_q;
  logic signed [17:0] slope_q;
  logic [15:0] step_q;
  logic [7:0]  biased_q;
  logic        is_nan_q, overflow_q, underflow_q;

  always_ff @(posedge clk) begin
    base_q      <= table_base;
    slope_q     <= table_slope;
    step_q      <= fixed[15:0];
    biased_q    <= fixed[30:23] + 8'd127;
    is_nan_q    <= is_nan;
    overflow_q  <= overflow;
    underflow_q <= underflow;
  end

  // INTERPOLATE
  logic signed [40:0] interpolated;

  assign interpolated = $signed({2'b00, base_q, 16'd0}) + slope_q * $signed({1'b0, step_q});

  // PACK
  always_ff @(posedge clk) begin
    if (is_nan_q)
      result <= attn_pkg::F32_QNAN;
    else if (overflow_q)
      result <= 32'h7F800000;
    else if (underflow_q)
      result <= 32'd0;
    else
      result <= {1'b0, biased_q, interpolated[38:16]};
  end

endmodule
