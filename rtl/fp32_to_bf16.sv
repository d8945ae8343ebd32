// FP32 to BF16 conversion with round to nearest even, combinational.
module fp32_to_bf16 (
  input  logic [31:0] a,
  output logic [15:0] result
);

  logic a_zero, a_nan;
  logic round_up;

  assign a_zero   = a[30:23] == 8'd0;
  assign a_nan    = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign round_up = a[15] && (a[14:0] != 15'd0 || a[16]);

  // A carry out of the fraction lands in the exponent, which also takes the
  // largest finite values to infinity.
  always_comb begin
    if (a_nan)
      result = attn_pkg::BF16_QNAN;
    else if (a_zero)
      result = {a[31], 15'd0};
    else
      result = a[31:16] + 16'(round_up);
  end

endmodule
