// Table interpolation stage: a base entry plus the floored product of slope and step.
module fp_interpolate #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic [23:0]          base,
  input  logic signed [19:0]   slope,
  input  logic [15:0]          step,
  input  logic [TAG_WIDTH-1:0] tag,      // carried beside the value
  output logic [23:0]          value,    // base + ((slope x step) >> 16), one cycle later
  output logic [TAG_WIDTH-1:0] tag_q
);

  // SLOPE PRODUCT ROWS
  logic [41:0] rows [17];
  logic [41:0] partial_sum, partial_carry;
  logic [16:0] low_total;

  always_comb begin
    for (int i = 0; i < 16; i++) rows[i] = step[i] ? 42'(slope) << i : 42'd0;
    rows[16] = {2'b00, base, 16'd0};
  end

  fp_carry_save #(.ROWS(17), .WIDTH(42)) reduce (
    .rows,
    .sum(partial_sum),
    .carry(partial_carry)
  );

  // Only bits 39 to 16 of the sum are kept, so the low half is reduced to
  // its carry here and only the upper bits of both rows cross the register.
  assign low_total = {1'b0, partial_sum[15:0]} + {1'b0, partial_carry[15:0]};

  // REGISTERS
  logic [23:0] upper_sum_q, upper_carry_q;
  logic        low_carry_q;

  always_ff @(posedge clk) begin
    upper_sum_q   <= partial_sum[39:16];
    upper_carry_q <= partial_carry[39:16];
    low_carry_q   <= low_total[16];
    tag_q         <= tag;
  end

  // SUM
  assign value = upper_sum_q + upper_carry_q + 24'(low_carry_q);

endmodule
