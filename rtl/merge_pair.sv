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

  // One adder takes every add and subtract, and one table unit the log-add
  // and both exps, in these steps from the start cycle, in which the operands
  // are registered: 1 M - m, 2 R - r, 4 d, 6 lnadd(d), 9 R', 11 pair written
  // and M - M', 12 R - R', 13 m - M', 14 the run exponent sum, 15 r - R',
  // 16 exp, 17 the partial exponent sum, 19 exp, 23 and 26 the scale factors.
  // The loop from reading (M, R) to writing the new pair is 11 cycles
  // (1 + 2 + 1 + 2 + 3 + 2), so a later partial of the same query entering
  // at 12 reads the new pair. Entries are in fact at least 28 apart.
  localparam int EXP_CYCLES = 7;     // fp32_exp_lnadd latency of an exp
  localparam logic [4:0] RUN_SCALE_STEP = 5'(16 + EXP_CYCLES);
  localparam logic [4:0] LAST_STEP      = 5'(19 + EXP_CYCLES);

  logic [4:0]  step;
  logic [4:0]  next_step;

  logic [31:0] old_m;
  logic [31:0] old_r;
  logic [31:0] hold_m;
  logic [31:0] hold_r;
  logic [31:0] first_term;
  logic        not_negative;
  logic [31:0] updated_r;

  // one-hot operand selects of the adder, registered for the next step
  logic [4:0]  x_select;             // old_m, old_r, hold_m, hold_r, first_term
  logic [3:0]  y_select;             // hold_m, hold_r, sum, table result
  logic        y_new_m;
  logic        y_updated_r;
  logic        add_subtract;

  logic [31:0] add_x;
  logic [31:0] add_y;
  logic [31:0] add_sum;
  logic [31:0] table_result;

  // SEQUENCER
  assign next_step = start ? 5'd1 : step + 5'd1;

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

  assign pair_write = busy && step == 5'd11;
  assign done       = busy && step == LAST_STEP;

  // OPERAND SELECTS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      x_select     <= '0;
      y_select     <= '0;
      y_new_m      <= 1'b0;
      y_updated_r  <= 1'b0;
      add_subtract <= 1'b0;
    end else begin
      x_select     <= '0;
      y_select     <= '0;
      y_new_m      <= 1'b0;
      y_updated_r  <= 1'b0;
      add_subtract <= 1'b0;
      if (start || busy) begin
        case (next_step)
          5'd1: begin
            x_select     <= 5'b00001;
            y_select     <= 4'b0001;
            add_subtract <= 1'b1;
          end
          5'd2: begin
            x_select     <= 5'b00010;
            y_select     <= 4'b0010;
            add_subtract <= 1'b1;
          end
          5'd4, 5'd14, 5'd17: begin
            x_select <= 5'b10000;
            y_select <= 4'b0100;
          end
          5'd9: begin
            x_select <= 5'b10000;
            y_select <= 4'b1000;
          end
          5'd11: begin
            x_select     <= 5'b00001;
            y_new_m      <= 1'b1;
            add_subtract <= 1'b1;
          end
          5'd12: begin
            x_select     <= 5'b00010;
            y_updated_r  <= 1'b1;
            add_subtract <= 1'b1;
          end
          5'd13: begin
            x_select     <= 5'b00100;
            y_new_m      <= 1'b1;
            add_subtract <= 1'b1;
          end
          5'd15: begin
            x_select     <= 5'b01000;
            y_updated_r  <= 1'b1;
            add_subtract <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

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
    if (busy && step == 5'd6) begin
      not_negative <= ~add_sum[31];
    end
  end

  // The first term of a two-term sum waits here for the second, and the
  // kept log-sum waits here for the log-add result.
  always_ff @(posedge merge_clk) begin
    if (busy && (step == 5'd3 || step == 5'd13 || step == 5'd15)) begin
      first_term <= add_sum;
    end else if (busy && step == 5'd7) begin
      first_term <= not_negative ? old_r : hold_r;
    end
  end

  always_ff @(posedge merge_clk) begin
    if (pair_write) begin
      updated_r <= add_sum;
    end
  end

  assign new_m = not_negative ? old_m : hold_m;
  assign new_r = add_sum;

  // ADDER INPUTS
  assign add_x = {32{x_select[0]}} & old_m
               | {32{x_select[1]}} & old_r
               | {32{x_select[2]}} & hold_m
               | {32{x_select[3]}} & hold_r
               | {32{x_select[4]}} & first_term;

  assign add_y = {32{y_select[0]}} & hold_m
               | {32{y_select[1]}} & hold_r
               | {32{y_select[2]}} & add_sum
               | {32{y_select[3]}} & table_result
               | {32{y_new_m}}     & new_m
               | {32{y_updated_r}} & updated_r;

  // FP UNITS
  fp32_add u_add (
    .clk      (merge_clk),
    .a        (add_x),
    .b        (add_y),
    .subtract (add_subtract),
    .sum      (add_sum)
  );

  fp32_exp_lnadd u_table (
    .clk     (merge_clk),
    .x       (add_sum),
    .log_add (busy && step == 5'd6),
    .result  (table_result)
  );

  // SCALE FACTORS
  always_ff @(posedge merge_clk) begin
    if (busy && step == RUN_SCALE_STEP) begin
      scale_run <= table_result;
    end
  end

  always_ff @(posedge merge_clk) begin
    if (done) begin
      scale_part <= table_result;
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
