// Two-stage FP32 adder with denormals read and written as zero.
module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        subtract,
  output logic [31:0] sum
);

  // OPERAND DECODE
  logic [31:0] b_signed;
  logic        a_zero, b_zero;
  logic        a_special, b_special;
  logic        a_nan, b_nan;
  logic [23:0] a_mant, b_mant;

  assign b_signed  = {b[31] ^ subtract, b[30:0]};
  assign a_zero    = a[30:23] == 8'd0;
  assign b_zero    = b[30:23] == 8'd0;
  assign a_special = a[30:23] == 8'hFF;
  assign b_special = b[30:23] == 8'hFF;
  assign a_nan     = a_special && a[22:0] != 23'd0;
  assign b_nan     = b_special && b[22:0] != 23'd0;
  assign a_mant    = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_mant    = b_zero ? 24'd0 : {1'b1, b[22:0]};

  // ORDER BY MAGNITUDE
  logic        swap;
  logic        large_sign, small_sign;
  logic [7:0]  large_exp, small_exp;
  logic [23:0] large_mant, small_mant;
  logic [7:0]  exp_diff;

  assign swap       = b[30:0] > a[30:0];
  assign large_sign = swap ? b_signed[31] : a[31];
  assign small_sign = swap ? a[31] : b_signed[31];
  assign large_exp  = swap ? b[30:23] : a[30:23];
  assign small_exp  = swap ? a[30:23] : b[30:23];
  assign large_mant = swap ? b_mant : a_mant;
  assign small_mant = swap ? a_mant : b_mant;
  assign exp_diff   = large_exp - small_exp;

  // ALIGN SMALLER OPERAND
  // The sticky bit sits one place below guard and round, so an aligned
  // subtrahend never hides a set bit under it and rounding stays exact.
  logic [4:0]  shift;
  logic [25:0] small_shifted;
  logic [25:0] lost_mask;
  logic        sticky;
  logic [26:0] large_aligned, small_aligned;

  assign shift         = exp_diff > 8'd26 ? 5'd26 : exp_diff[4:0];
  assign small_shifted = {small_mant, 2'b00} >> shift;
  assign lost_mask     = ~(26'h3FFFFFF << shift);
  assign sticky        = exp_diff > 8'd26 ? small_mant != 24'd0 : ({small_mant, 2'b00} & lost_mask) != 26'd0;
  assign large_aligned = {large_mant, 3'b000};
  assign small_aligned = {small_shifted, sticky};

  // ADD OR SUBTRACT
  logic        effective_subtract;
  logic [27:0] magnitude;

  assign effective_subtract = large_sign ^ small_sign;
  assign magnitude = effective_subtract ? {1'b0, large_aligned} - {1'b0, small_aligned}
                                        : {1'b0, large_aligned} + {1'b0, small_aligned};

  // SPECIAL RESULTS
  logic is_nan, is_inf, inf_sign;

  assign is_nan   = a_nan || b_nan || (a_special && b_special && a[31] != b_signed[31]);
  assign is_inf   = a_special || b_special;
  assign inf_sign = a_special ? a[31] : b_signed[31];

  // STAGE 1 REGISTERS
  logic [27:0] magnitude_q;
  logic [7:0]  large_exp_q;
  logic        large_sign_q;
  logic        zero_sign_q;
  logic        is_nan_q, is_inf_q, inf_sign_q;

  always_ff @(posedge clk) begin
    magnitude_q  <= magnitude;
    large_exp_q  <= large_exp;
    large_sign_q <= large_sign;
    zero_sign_q  <= a[31] & b_signed[31];
    is_nan_q     <= is_nan;
    is_inf_q     <= is_inf;
    inf_sign_q   <= inf_sign;
  end

  // LEADING ZERO COUNT
  logic [5:0] zero_count;
  logic [4:0] leading_zeros;

  fp_leading_zeros #(.WIDTH(32)) count_zeros (
    .value({magnitude_q, 4'b0000}),
    .count(zero_count)
  );

  assign leading_zeros = zero_count[4:0];

  // NORMALIZE
  logic [27:0] normalized;
  logic [23:0] kept;
  logic        round_bit, sticky_bit, round_up;
  logic [24:0] rounded;
  logic signed [9:0] result_exp;

  assign normalized = magnitude_q << leading_zeros;
  assign kept       = normalized[27:4];
  assign round_bit  = normalized[3];
  assign sticky_bit = normalized[2:0] != 3'd0;
  assign round_up   = round_bit && (sticky_bit || kept[0]);
  assign rounded    = {1'b0, kept} + 25'(round_up);
  assign result_exp = $signed({2'b00, large_exp_q}) + 10'sd1 - $signed({5'd0, leading_zeros}) + $signed({9'd0, rounded[24]});

  // PACK
  logic [31:0] packed_sum;

  always_comb begin
    if (is_nan_q)
      packed_sum = attn_pkg::F32_QNAN;
    else if (is_inf_q)
      packed_sum = {inf_sign_q, 8'hFF, 23'd0};
    else if (magnitude_q == 28'd0)
      packed_sum = {zero_sign_q, 31'd0};
    else if (result_exp >= 10'sd255)
      packed_sum = {large_sign_q, 8'hFF, 23'd0};
    else if (result_exp <= 10'sd0)
      packed_sum = {large_sign_q, 31'd0};
    else
      packed_sum = {large_sign_q, result_exp[7:0], rounded[24] ? rounded[23:1] : rounded[22:0]};
  end

  always_ff @(posedge clk) begin
    sum <= packed_sum;
  end

endmodule
