// Two-stage BF16 multiplier giving the exact product as FP32.
module bf16_mul (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  // OPERAND DECODE
  logic a_zero, b_zero;
  logic a_special, b_special;
  logic a_nan, b_nan;

  assign a_zero    = a[14:7] == 8'd0;
  assign b_zero    = b[14:7] == 8'd0;
  assign a_special = a[14:7] == 8'hFF;
  assign b_special = b[14:7] == 8'hFF;
  assign a_nan     = a_special && a[6:0] != 7'd0;
  assign b_nan     = b_special && b[6:0] != 7'd0;

  // STAGE 1 REGISTERS
  logic [15:0] mant_product_q;
  logic [9:0]  exp_sum_q;
  logic        sign_q;
  logic        is_nan_q, is_inf_q, is_zero_q;

  always_ff @(posedge clk) begin
    mant_product_q <= {1'b1, a[6:0]} * {1'b1, b[6:0]};
    exp_sum_q      <= {2'b00, a[14:7]} + {2'b00, b[14:7]};
    sign_q         <= a[15] ^ b[15];
    is_nan_q       <= a_nan || b_nan || (a_special && b_zero) || (b_special && a_zero);
    is_inf_q       <= a_special || b_special;
    is_zero_q      <= a_zero || b_zero;
  end

  // NORMALIZE
  logic        carry_out;
  logic [22:0] fraction;
  logic signed [10:0] result_exp;

  assign carry_out  = mant_product_q[15];
  assign fraction   = carry_out ? {mant_product_q[14:0], 8'd0} : {mant_product_q[13:0], 9'd0};
  assign result_exp = $signed({1'b0, exp_sum_q}) - 11'sd127 + $signed({10'd0, carry_out});

  // PACK
  logic [31:0] packed_product;

  always_comb begin
    if (is_nan_q)
      packed_product = attn_pkg::F32_QNAN;
    else if (is_inf_q)
      packed_product = {sign_q, 8'hFF, 23'd0};
    else if (is_zero_q || result_exp <= 11'sd0)
      packed_product = {sign_q, 31'd0};
    else if (result_exp >= 11'sd255)
      packed_product = {sign_q, 8'hFF, 23'd0};
    else
      packed_product = {sign_q, result_exp[7:0], fraction};
  end

  always_ff @(posedge clk) begin
    product <= packed_product;
  end

endmodule
