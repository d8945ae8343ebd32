// FP32 maximum for the running-max loop, combinational.
module fp32_max (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] max
);

  // DENORMALS AS ZERO
  logic [31:0] a_flushed, b_flushed;
  logic        a_nan, b_nan;

  assign a_flushed = a[30:23] == 8'd0 ? {a[31], 31'd0} : a;
  assign b_flushed = b[30:23] == 8'd0 ? {b[31], 31'd0} : b;
  assign a_nan     = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign b_nan     = b[30:23] == 8'hFF && b[22:0] != 23'd0;

  // ORDERED KEYS
  // Positive values get the top bit set and negative ones are inverted, so
  // an unsigned compare orders them and puts -0 just below +0.
  logic [31:0] a_key, b_key;

  assign a_key = a_flushed[31] ? ~a_flushed : {1'b1, a_flushed[30:0]};
  assign b_key = b_flushed[31] ? ~b_flushed : {1'b1, b_flushed[30:0]};

  always_comb begin
    if (a_nan || b_nan)
      max = attn_pkg::F32_QNAN;
    else if (a_key >= b_key)
      max = a_flushed;
    else
      max = b_flushed;
  end

endmodule
