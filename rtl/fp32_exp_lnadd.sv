// FP32 exponential and log-add ln(1 + exp(-|d|)) behind one interpolation stage.
module fp32_exp_lnadd (
  input  logic        clk,
  input  logic [31:0] x,
  input  logic        log_add,          // x is a log-add argument, else an exp argument
  output logic [31:0] result            // exp after 7 cycles, log-add after 3
);

  // The exp reaches the interpolation 5 cycles after its argument and the
  // log-add 1 cycle after, so an exp argument given 4 cycles before a log-add
  // argument has no result. The caller never needs one.

  // EXP FRONT
  logic [22:0] exp_base;
  logic [16:0] exp_slope;
  logic [15:0] exp_step;
  logic [7:0]  exp_biased;
  logic        exp_nan, exp_overflow, exp_underflow;

  fp_exp_front #(
    .LOOKUP_STAGE (1'b1)
  ) exp_front (
    .clk,
    .x,
    .base_q      (exp_base),
    .slope_q     (exp_slope),
    .step_q      (exp_step),
    .biased_q    (exp_biased),
    .is_nan_q    (exp_nan),
    .overflow_q  (exp_overflow),
    .underflow_q (exp_underflow)
  );

  // LOG-ADD FRONT
  logic [23:0] lnadd_base;
  logic signed [19:0] lnadd_slope;
  logic [15:0] lnadd_step;
  logic [4:0]  lnadd_zeros;
  logic        lnadd_nan, lnadd_too_large;
  logic        log_add_q;

  fp_lnadd_front lnadd_front (
    .clk,
    .d           (x),
    .base_q      (lnadd_base),
    .slope_q     (lnadd_slope),
    .step_q      (lnadd_step),
    .zeros_q     (lnadd_zeros),
    .is_nan_q    (lnadd_nan),
    .too_large_q (lnadd_too_large)
  );

  always_ff @(posedge clk) begin
    log_add_q <= log_add;
  end

  // SHARED INTERPOLATION
  // The tag carries the function, the exp's biased exponent or the log-add's
  // base zeros, the NaN flag, the large-argument flag and the exp's underflow.
  logic [23:0]        base;
  logic signed [19:0] slope;
  logic [15:0]        step;
  logic [11:0]        tag;
  logic [23:0]        interpolated;
  logic               log_add_2q;
  logic [7:0]         field_q;
  logic               nan_q, large_q, underflow_q;

  assign base  = log_add_q ? lnadd_base  : {1'b0, exp_base};
  assign slope = log_add_q ? lnadd_slope : {3'b000, exp_slope};
  assign step  = log_add_q ? lnadd_step  : exp_step;
  assign tag   = log_add_q ? {1'b1, 3'd0, lnadd_zeros, lnadd_nan, lnadd_too_large, 1'b0}
                           : {1'b0, exp_biased, exp_nan, exp_overflow, exp_underflow};

  fp_interpolate #(.TAG_WIDTH(12)) interpolate (
    .clk,
    .base,
    .slope,
    .step,
    .tag,
    .value (interpolated),
    .tag_q ({log_add_2q, field_q, nan_q, large_q, underflow_q})
  );

  // LOG-ADD NORMALIZE
  // The value lies between the table entries around it, so its leading
  // zeros are those of the base entry or one more.
  logic [4:0]  zeros;
  logic [23:0] coarse;
  logic        one_more;
  logic [22:0] fraction;
  logic [7:0]  lnadd_biased;

  assign zeros        = field_q[4:0];
  assign coarse       = interpolated << zeros;
  assign one_more     = !coarse[23];
  assign fraction     = one_more ? {coarse[21:0], 1'b0} : coarse[22:0];
  assign lnadd_biased = 8'd126 - 8'(zeros) - 8'(one_more);

  // PACK
  always_ff @(posedge clk) begin
    if (nan_q)
      result <= attn_pkg::F32_QNAN;
    else if (log_add_2q && (large_q || interpolated == 24'd0))
      result <= 32'd0;
    else if (log_add_2q)
      result <= {1'b0, lnadd_biased, fraction};
    else if (large_q)
      result <= 32'h7F800000;
    else if (underflow_q)
      result <= 32'd0;
    else
      result <= {1'b0, field_q, interpolated[22:0]};
  end

endmodule
