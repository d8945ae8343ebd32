// Front of the log-add: fixed point and table, up to the interpolation.
module fp_lnadd_front (
  input  logic               clk,
  input  logic [31:0]        d,
  output logic [23:0]        base_q,
  output logic signed [19:0] slope_q,
  output logic [15:0]        step_q,
  output logic [4:0]         zeros_q,     // leading zeros of the base entry
  output logic               is_nan_q,
  output logic               too_large_q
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

  // TABLE REGISTERS
  always_ff @(posedge clk) begin
    base_q      <= table_base;
    slope_q     <= table_slope;
    step_q      <= fixed[15:0];
    zeros_q     <= table_zeros;
    is_nan_q    <= is_nan;
    too_large_q <= too_large;
  end

endmodule
