// Three-stage FP32 multiplier with denormals read and written as zero.
module fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  // OPERAND DECODE
  logic        a_zero, b_zero;
  logic        a_special, b_special;
  logic        a_nan, b_nan;
  logic [23:0] a_mant, b_mant;

  assign a_zero    = a[30:23] == 8'd0;
  assign b_zero    = b[30:23] == 8'd0;
  assign a_special = a[30:23] == 8'hFF;
  assign b_special = b[30:23] == 8'hFF;
  assign a_nan     = a_special && a[22:0] != 23'd0;
  assign b_nan     = b_special && b[22:0] != 23'd0;
  assign a_mant    = {1'b1, a[22:0]};
  assign b_mant    = {1'b1, b[22:0]};

  // PARTIAL PRODUCTS
  // The product leaves the first stage in carry-save form, so the carry
  // propagating add is the whole of the second stage.
  logic [47:0] rows [24];
  logic [47:0] partial_sum, partial_carry;

  always_comb begin
    for (int i = 0; i < 24; i++) rows[i] = b_mant[i] ? 48'(a_mant) << i : 48'd0;
  end

  fp_carry_save #(.ROWS(24), .WIDTH(48)) reduce (
    .rows,
    .sum(partial_sum),
    .carry(partial_carry)
  );

  // STAGE 1 REGISTERS
  logic [47:0] partial_sum_q, partial_carry_q;
  logic [9:0]  exp_sum_q;
  logic        sign_q;
  logic        is_nan_q, is_inf_q, is_zero_q;

  always_ff @(posedge clk) begin
    partial_sum_q   <= partial_sum;
    partial_carry_q <= partial_carry;
    exp_sum_q       <= {2'b00, a[30:23]} + {2'b00, b[30:23]};
    sign_q          <= a[31] ^ b[31];
    is_nan_q        <= a_nan || b_nan || (a_special && b_zero) || (b_special && a_zero);
    is_inf_q        <= a_special || b_special;
    is_zero_q       <= a_zero || b_zero;
  end

  // FULL PRODUCT
  logic [47:0] full_product;

  assign full_product = partial_sum_q + partial_carry_q;

  // STAGE 2 REGISTERS
  logic [24:0] top_q;
  logic        low_round_q, low_sticky_q;
  logic [9:0]  exp_sum_2q;
  logic        sign_2q;
  logic        is_nan_2q, is_inf_2q, is_zero_2q;

  always_ff @(posedge clk) begin
    top_q        <= full_product[47:23];
    low_round_q  <= full_product[22];
    low_sticky_q <= full_product[21:0] != 22'd0;
    exp_sum_2q   <= exp_sum_q;
    sign_2q      <= sign_q;
    is_nan_2q    <= is_nan_q;
    is_inf_2q    <= is_inf_q;
    is_zero_2q   <= is_zero_q;
  end

  // NORMALIZE AND ROUND
  logic        carry_out;
  logic [23:0] kept;
  logic        round_bit, sticky_bit, round_up;
  logic [24:0] rounded;
  logic signed [10:0] result_exp;

  assign carry_out  = top_q[24];
  assign kept       = carry_out ? top_q[24:1] : top_q[23:0];
  assign round_bit  = carry_out ? top_q[0] : low_round_q;
  assign sticky_bit = carry_out ? low_round_q || low_sticky_q : low_sticky_q;
  assign round_up   = round_bit && (sticky_bit || kept[0]);
  assign rounded    = {1'b0, kept} + 25'(round_up);
  assign result_exp = $signed({1'b0, exp_sum_2q}) - 11'sd127 + $signed({10'd0, carry_out}) + $signed({10'd0, rounded[24]});

  // PACK
  logic [31:0] packed_product;

  always_comb begin
    if (is_nan_2q)
      packed_product = attn_pkg::F32_QNAN;
    else if (is_inf_2q)
      packed_product = {sign_2q, 8'hFF, 23'd0};
    else if (is_zero_2q || result_exp <= 11'sd0)
      packed_product = {sign_2q, 31'd0};
    else if (result_exp >= 11'sd255)
      packed_product = {sign_2q, 8'hFF, 23'd0};
    else
      packed_product = {sign_2q, result_exp[7:0], rounded[24] ? rounded[23:1] : rounded[22:0]};
  end

  always_ff @(posedge clk) begin
    product <= packed_product;
  end

endmodule
