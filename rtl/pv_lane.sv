// One output value per cycle: o * alpha + p * v, or p * v for a split's first token.
module pv_lane (
  input  logic        clk,
  input  logic [31:0] old_value,   // o from the accumulator
  input  logic [31:0] rescale,     // alpha
  input  logic [31:0] weight,      // p
  input  logic [15:0] value,       // v, BF16
  input  logic        first,       // three cycles after the operands
  output logic [31:0] result
);

  localparam logic [31:0] F32_NEG_ZERO = 32'h8000_0000;

  logic [31:0] kept;
  logic [31:0] added;

  // The multiplier reads a denormal v as zero, as BF16 to FP32 conversion does.
  fp32_mul u_keep (
    .clk     (clk),
    .a       (old_value),
    .b       (rescale),
    .product (kept)
  );

  fp32_mul u_new (
    .clk     (clk),
    .a       (weight),
    .b       ({value, 16'h0000}),
    .product (added)
  );

  // -0 + x = x exactly, so the first token's sum is p * v and the old word,
  // which may hold anything, is dropped.
  fp32_add u_sum (
    .clk      (clk),
    .a        (first ? F32_NEG_ZERO : kept),
    .b        (added),
    .subtract (1'b0),
    .sum      (result)
  );

endmodule
