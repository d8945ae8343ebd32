// FP32 reciprocal by restoring division, one quotient bit per cycle.
module fp32_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] x,
  output logic        done,
  output logic [31:0] result
);

  localparam int STEPS = 24;            // 23 fraction bits and a guard bit

  // OPERAND DECODE
  logic [23:0] divisor_in;
  logic        is_zero_in, is_special_in, is_nan_in;

  assign divisor_in    = {1'b1, x[22:0]};
  assign is_zero_in    = x[30:23] == 8'd0;
  assign is_special_in = x[30:23] == 8'hFF;
  assign is_nan_in     = is_special_in && x[22:0] != 23'd0;

  // CONTROL
  logic       busy;
  logic [4:0] step;
  logic       last_step;

  assign last_step = step == 5'(STEPS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && last_step && !start;
      if (start)
        busy <= 1'b1;
      else if (last_step)
        busy <= 1'b0;
    end
  end

  // DIVIDE
  // 2 / m lies in (1, 2] for a significand m in [1, 2), so the leading
  // quotient bit is one and the remainder starts at 2 - m.
  logic [24:0] remainder;
  logic [23:0] divisor;
  logic [24:0] quotient;
  logic [24:0] doubled;
  logic [25:0] difference;

  assign doubled    = {remainder[23:0], 1'b0};
  assign difference = {1'b0, doubled} - {2'b00, divisor};

  always_ff @(posedge clk) begin
    if (start) begin
      step      <= 5'd0;
      remainder <= 25'h1000000 - {1'b0, divisor_in};
      divisor   <= divisor_in;
      quotient  <= 25'd1;
    end else if (busy && !last_step) begin
      step      <= step + 5'd1;
      remainder <= difference[25] ? doubled : difference[24:0];
      quotient  <= {quotient[23:0], !difference[25]};
    end
  end

  // OPERAND FLAGS
  logic       sign;
  logic [7:0] exponent;
  logic       is_zero, is_special, is_nan;

  always_ff @(posedge clk) begin
    if (start) begin
      sign       <= x[31];
      exponent   <= x[30:23];
      is_zero    <= is_zero_in;
      is_special <= is_special_in;
      is_nan     <= is_nan_in;
    end
  end

  // ROUND AND PACK
  logic        round_up;
  logic [24:0] rounded;
  logic signed [9:0] result_exp;
  logic [31:0] packed_result;

  assign round_up   = quotient[0] && (remainder != 25'd0 || quotient[1]);
  assign rounded    = {1'b0, quotient[24:1]} + 25'(round_up);
  assign result_exp = 10'sd253 - $signed({2'b00, exponent}) + $signed({9'd0, rounded[24]});

  always_comb begin
    if (is_nan)
      packed_result = attn_pkg::F32_QNAN;
    else if (is_zero)
      packed_result = {sign, 8'hFF, 23'd0};
    else if (is_special || result_exp <= 10'sd0)
      packed_result = {sign, 31'd0};
    else
      packed_result = {sign, result_exp[7:0], rounded[24] ? rounded[23:1] : rounded[22:0]};
  end

  always_ff @(posedge clk) begin
    if (busy && last_step && !start) result <= packed_result;
  end

endmodule
