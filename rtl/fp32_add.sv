// Two-stage FP32 adder with denormals read and written as zero.
module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        subtract,
  output logic [31:0] sum
);

  // OPERAND DECODE
  logic        b_sign;
  logic        a_zero, b_zero;
  logic        a_special, b_special;
  logic        a_nan, b_nan;
  logic [23:0] a_mant, b_mant;

  assign b_sign    = b[31] ^ subtract;
  assign a_zero    = a[30:23] == 8'd0;
  assign b_zero    = b[30:23] == 8'd0;
  assign a_special = a[30:23] == 8'hFF;
  assign b_special = b[30:23] == 8'hFF;
  assign a_nan     = a_special && a[22:0] != 23'd0;
  assign b_nan     = b_special && b[22:0] != 23'd0;
  assign a_mant    = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_mant    = b_zero ? 24'd0 : {1'b1, b[22:0]};

  // EXPONENT DIFFERENCE
  logic [8:0] a_minus_b;
  logic [7:0] b_minus_a;
  logic [7:0] exp_diff;
  logic [4:0] shift;
  logic       shift_all;

  assign a_minus_b = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign b_minus_a = b[30:23] - a[30:23];
  assign exp_diff  = a_minus_b[8] ? b_minus_a : a_minus_b[7:0];
  assign shift_all = exp_diff[7:5] != 3'd0;
  assign shift     = exp_diff[4:0];

  // ALIGN BOTH OPERANDS
  // Both significands are shifted while the magnitude compare settles, and
  // the compare then only picks one. The sticky bit sits one place below
  // guard and round, so a shifted subtrahend never hides a set bit under it.
  // Shifts of 26 to 31 already clear the field, so only larger ones are
  // caught separately.
  logic [25:0] a_shifted, b_shifted;
  logic [25:0] lost_mask;
  logic        a_sticky, b_sticky;

  assign a_shifted = shift_all ? 26'd0 : {a_mant, 2'b00} >> shift;
  assign b_shifted = shift_all ? 26'd0 : {b_mant, 2'b00} >> shift;
  assign lost_mask = shift_all ? 26'h3FFFFFF : ~(26'h3FFFFFF << shift);
  assign a_sticky  = ({a_mant, 2'b00} & lost_mask) != 26'd0;
  assign b_sticky  = ({b_mant, 2'b00} & lost_mask) != 26'd0;

  // ORDER BY MAGNITUDE
  logic        swap;
  logic        large_sign;
  logic [7:0]  large_exp;
  logic [26:0] large_aligned, small_aligned;

  assign swap          = b[30:0] > a[30:0];
  assign large_sign    = swap ? b_sign : a[31];
  assign large_exp     = swap ? b[30:23] : a[30:23];
  assign large_aligned = swap ? {b_mant, 3'b000} : {a_mant, 3'b000};
  assign small_aligned = swap ? {a_shifted, a_sticky} : {b_shifted, b_sticky};

  // NEAR DIFFERENCES
  // Exponents at most one apart under subtraction give the only results
  // that need a long normalizing shift. Their differences are formed here
  // straight from the operands, so that shift does not wait for the adder.
  logic [24:0] a_minus_b_mant, b_minus_a_mant;
  logic [24:0] a_minus_half_b, b_minus_half_a;
  logic        near;
  logic [27:0] near_magnitude;

  assign a_minus_b_mant = {1'b0, a_mant} - {1'b0, b_mant};
  assign b_minus_a_mant = {1'b0, b_mant} - {1'b0, a_mant};
  assign a_minus_half_b = {a_mant, 1'b0} - {1'b0, b_mant};
  assign b_minus_half_a = {b_mant, 1'b0} - {1'b0, a_mant};
  assign near           = a[31] != b_sign && exp_diff[7:1] == 7'd0;

  always_comb begin
    if (exp_diff[0])
      near_magnitude = {1'b0, a_minus_b[8] ? b_minus_half_a : a_minus_half_b, 2'b00};
    else
      near_magnitude = {1'b0, swap ? b_minus_a_mant[23:0] : a_minus_b_mant[23:0], 3'b000};
  end

  // SPECIAL RESULTS
  logic is_nan, is_inf, inf_sign;

  assign is_nan   = a_nan || b_nan || (a_special && b_special && a[31] != b_sign);
  assign is_inf   = a_special || b_special;
  assign inf_sign = a_special ? a[31] : b_sign;

  // STAGE 1 REGISTERS
  logic [26:0] large_aligned_q, small_aligned_q;
  logic        subtract_q;
  logic        near_q;
  logic [27:0] near_magnitude_q;
  logic        both_zero_q;
  logic [7:0]  large_exp_q;
  logic        large_sign_q;
  logic        zero_sign_q;
  logic        is_nan_q, is_inf_q, inf_sign_q;

  always_ff @(posedge clk) begin
    large_aligned_q  <= large_aligned;
    small_aligned_q  <= small_aligned;
    subtract_q       <= a[31] != b_sign;
    near_q           <= near;
    near_magnitude_q <= near_magnitude;
    both_zero_q      <= a_zero && b_zero;
    large_exp_q      <= large_exp;
    large_sign_q     <= large_sign;
    zero_sign_q      <= a[31] & b_sign;
    is_nan_q         <= is_nan;
    is_inf_q         <= is_inf;
    inf_sign_q       <= inf_sign;
  end

  // ADD OR SUBTRACT
  logic [27:0] magnitude;

  assign magnitude = subtract_q ? {1'b0, large_aligned_q} - {1'b0, small_aligned_q}
                                 : {1'b0, large_aligned_q} + {1'b0, small_aligned_q};

  // ROUNDED RESULTS
  // A sum with its leading one in bit 27, 26 or 25 is rounded here. Any
  // deeper cancellation comes from the near differences and is exact, so
  // the long normalizing shift below needs no rounding after it.
  logic [1:0]  top_zeros;
  logic [23:0] kept;
  logic        round_bit, sticky_bit, round_up;
  logic        carry_out;
  logic [23:0] rounded;
  logic signed [9:0] round_exp, round_exp_up;
  logic [31:0] round_result;

  always_comb begin
    if (magnitude[27]) begin
      top_zeros  = 2'd0;
      kept       = magnitude[27:4];
      round_bit  = magnitude[3];
      sticky_bit = magnitude[2:0] != 3'd0;
    end else if (magnitude[26]) begin
      top_zeros  = 2'd1;
      kept       = magnitude[26:3];
      round_bit  = magnitude[2];
      sticky_bit = magnitude[1:0] != 2'd0;
    end else begin
      top_zeros  = 2'd2;
      kept       = magnitude[25:2];
      round_bit  = magnitude[1];
      sticky_bit = magnitude[0];
    end
  end

  assign round_up     = round_bit && (sticky_bit || kept[0]);
  assign carry_out    = round_up && kept == 24'hFFFFFF;
  assign rounded      = kept + 24'(round_up);
  assign round_exp    = $signed({2'b00, large_exp_q}) + 10'sd1 - $signed({8'd0, top_zeros});
  assign round_exp_up = round_exp + 10'sd1;

  always_comb begin
    if (carry_out) begin
      if (round_exp_up >= 10'sd255)
        round_result = {large_sign_q, 8'hFF, 23'd0};
      else if (round_exp_up <= 10'sd0)
        round_result = {large_sign_q, 31'd0};
      else
        round_result = {large_sign_q, round_exp_up[7:0], 23'd0};
    end else begin
      if (round_exp >= 10'sd255)
        round_result = {large_sign_q, 8'hFF, 23'd0};
      else if (round_exp <= 10'sd0)
        round_result = {large_sign_q, 31'd0};
      else
        round_result = {large_sign_q, round_exp[7:0], rounded[22:0]};
    end
  end

  // NORMALIZED RESULTS
  logic [5:0]  zero_count;
  logic [27:0] normalized;
  logic signed [9:0] normal_exp;
  logic [31:0] normal_result;

  fp_leading_zeros #(.WIDTH(32)) count_zeros (
    .value({near_magnitude_q, 4'b0000}),
    .count(zero_count)
  );

  assign normalized = near_magnitude_q << zero_count[4:0];
  assign normal_exp = $signed({2'b00, large_exp_q}) + 10'sd1 - $signed({4'd0, zero_count});
  assign normal_result = normal_exp <= 10'sd0 ? {large_sign_q, 31'd0}
                                              : {large_sign_q, normal_exp[7:0], normalized[26:4]};

  // PACK
  logic [31:0] packed_sum;

  always_comb begin
    if (is_nan_q)
      packed_sum = attn_pkg::F32_QNAN;
    else if (is_inf_q)
      packed_sum = {inf_sign_q, 8'hFF, 23'd0};
    else if (both_zero_q || (near_q && near_magnitude_q == 28'd0))
      packed_sum = {zero_sign_q, 31'd0};
    else if (near_q && near_magnitude_q[27:25] == 3'd0)
      packed_sum = normal_result;
    else
      packed_sum = round_result;
  end

  always_ff @(posedge clk) begin
    sum <= packed_sum;
  end

endmodule
