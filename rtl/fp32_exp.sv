// FP32 natural exponential by a base-2 table with linear interpolation.
module fp32_exp (
  input  logic        clk,
  input  logic [31:0] x,
  output logic [31:0] result
);

  // SCALE, FIXED POINT AND TABLE
  logic [22:0] base;
  logic [16:0] slope;
  logic [15:0] step;
  logic [7:0]  biased;
  logic        is_nan, overflow, underflow;

  fp_exp_front front (
    .clk,
    .x,
    .base_q      (base),
    .slope_q     (slope),
    .step_q      (step),
    .biased_q    (biased),
    .is_nan_q    (is_nan),
    .overflow_q  (overflow),
    .underflow_q (underflow)
  );

  // INTERPOLATE
  logic [23:0] interpolated;
  logic [7:0]  biased_q;
  logic        is_nan_q, overflow_q, underflow_q;

  fp_interpolate #(.TAG_WIDTH(11)) interpolate (
    .clk,
    .base  ({1'b0, base}),
    .slope ({3'b000, slope}),
    .step,
    .tag   ({biased, is_nan, overflow, underflow}),
    .value (interpolated),
    .tag_q ({biased_q, is_nan_q, overflow_q, underflow_q})
  );

  // PACK
  always_ff @(posedge clk) begin
    if (is_nan_q)
      result <= attn_pkg::F32_QNAN;
    else if (overflow_q)
      result <= 32'h7F800000;
    else if (underflow_q)
      result <= 32'd0;
    else
      result <= {1'b0, biased_q, interpolated[22:0]};
  end

endmodule
