// Updates a query's running (max, log-sum) pair and forms the two row scale factors.
module merge_pair (
  input  logic        core_clk,
  input  logic        merge_clk,       // gated, runs while busy
  input  logic        rst_n,

  input  logic        start,           // a later partial enters the pair loop
  input  logic [31:0] run_m,
  input  logic [31:0] run_r,
  input  logic [31:0] part_m,
  input  logic [31:0] part_r,

  output logic        pair_write,      // new pair valid in this cycle
  output logic [31:0] new_m,
  output logic [31:0] new_r,

  output logic        done,            // scale factors valid from the next cycle
  output logic [31:0] scale_run,
  output logic [31:0] scale_part,
  output logic        busy
);

  // Steps from the start cycle: 0 M - m and R - r, 2 d, 4 lnadd(d), 7 R',
  // 9 pair written and M - M', R - R', 10 m - M', r - R', 11 and 12 the
  // exponent sums, 13 and 14 exp, 19 and 20 the scale factors.
  // The loop from reading (M, R) to writing the new pair is 9 cycles
  // (2 + 2 + 3 + 2), so the pair is ready 3 cycles before a later partial of
  // the same query may enter at 12. Entries are in fact at least 22 apart.
  localparam int EXP_CYCLES = 6;     // fp32_exp latency
  localparam logic [4:0] LAST_STEP = 5'(14 + EXP_CYCLES);

  logic [4:0]  step;
  logic [4:0]  current_step;

  logic [31:0] old_m;
  logic [31:0] old_r;
  logic [31:0] hold_m;
  logic [31:0] hold_r;
  logic        not_negative;
  logic [31:0] updated_r;

  logic [31:0] add_a_x;
  logic [31:0] add_a_y;
  logic        add_a_subtract;
  logic [31:0] add_a_sum;
  logic [31:0] add_b_x;
  logic [31:0] add_b_y;
  logic        add_b_subtract;
  logic [31:0] add_b_sum;
  logic [31:0] lnadd_result;
  logic [31:0] exp_result;

  // SEQUENCER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 5'd1;
    end else if (busy) begin
      busy <= step != LAST_STEP;
      step <= step + 5'd1;
    end
  end

  assign current_step = busy ? step : 5'd0;
  assign pair_write   = busy && step == 5'd9;
  assign done         = busy && step == LAST_STEP;

  // OPERANDS
  always_ff @(posedge merge_clk) begin
    if (start) begin
      old_m  <= run_m;
      old_r  <= run_r;
      hold_m <= part_m;
      hold_r <= part_r;
    end
  end

  always_ff @(posedge merge_clk) begin
    if (busy && step == 5'd4) begin
      not_negative <= ~add_a_sum[31];
    end
  end

  always_ff @(posedge merge_clk) begin
    if (pair_write) begin
      updated_r <= add_a_sum;
    end
  end

  assign new_m = not_negative ? old_m : hold_m;
  assign new_r = add_a_sum;

  // ADDER INPUTS
  always_comb begin
    add_a_x        = add_a_sum;
    add_a_y        = add_b_sum;
    add_a_subtract = 1'b0;
    add_b_x        = old_r;
    add_b_y        = hold_r;
    add_b_subtract = 1'b1;
    case (current_step)
      5'd0: begin
        add_a_x        = run_m;
        add_a_y        = part_m;
        add_a_subtract = 1'b1;
        add_b_x        = run_r;
        add_b_y        = part_r;
      end
      5'd7: begin
        add_a_x = not_negative ? old_r : hold_r;
        add_a_y = lnadd_result;
      end
      5'd9: begin
        add_a_x        = old_m;
        add_a_y        = new_m;
        add_a_subtract = 1'b1;
        add_b_x        = old_r;
        add_b_y        = add_a_sum;
      end
      5'd10: begin
        add_a_x        = hold_m;
        add_a_y        = new_m;
        add_a_subtract = 1'b1;
        add_b_x        = hold_r;
        add_b_y        = updated_r;
      end
      default: begin
      end
    endcase
  end

  // FP UNITS
  fp32_add u_add_a (
    .clk      (merge_clk),
    .a        (add_a_x),
    .b        (add_a_y),
    .subtract (add_a_subtract),
    .sum      (add_a_sum)
  );

  fp32_add u_add_b (
    .clk      (merge_clk),
    .a        (add_b_x),
    .b        (add_b_y),
    .subtract (add_b_subtract),
    .sum      (add_b_sum)
  );

  fp32_lnadd u_lnadd (
    .clk    (merge_clk),
    .d      (add_a_sum),
    .result (lnadd_result)
  );

  fp32_exp u_exp (
    .clk    (merge_clk),
    .x      (add_a_sum),
    .result (exp_result)
  );

  // SCALE FACTORS
  always_ff @(posedge merge_clk) begin
    if (busy && step == LAST_STEP - 5'd1) begin
      scale_run <= exp_result;
    end
  end

  always_ff @(posedge merge_clk) begin
    if (done) begin
      scale_part <= exp_result;
    end
  end

  // RECURRENCE CHECK
  logic [3:0] since_entry;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      since_entry <= 4'd12;
    end else if (start) begin
      since_entry <= 4'd1;
    end else if (since_entry != 4'd12) begin
      since_entry <= since_entry + 4'd1;
    end
  end

  assert property (@(posedge core_clk) !rst_n || !start || since_entry == 4'd12)
    else $error("pair loop entered less than 12 cycles after the previous entry");
  assert property (@(posedge core_clk) !rst_n || !start || !busy)
    else $error("pair loop entered while busy");

endmodule
