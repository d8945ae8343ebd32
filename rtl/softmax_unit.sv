// Score total and online softmax step per token: running max, weight, rescale factor and sum.
module softmax_unit
  import attn_pkg::*;
  import part_types::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sums_valid,
  input  logic [31:0] even_sum,
  input  logic [31:0] odd_sum,
  input  token_tag_t  sums_tag,
  output logic        weight_valid,
  output logic [31:0] weight,        // p, held until the next token
  output logic [31:0] rescale,       // alpha, held until the next token
  output token_tag_t  weight_tag,
  output logic        stats_valid,   // last token of the split done
  output logic        stats_entry,
  output logic [31:0] stats_max,
  output logic [31:0] stats_sum,
  output logic        mul_claim,     // multiplier taken two cycles from now
  input  logic        emit_busy,
  input  logic [31:0] emit_a,        // emitter operands in every free cycle
  input  logic [31:0] emit_b,
  output logic [31:0] mul_product
);

  // STAGES FROM THE SUMS
  localparam int EXP_CYCLES   = 6;    // fp32_exp latency
  localparam int TOTAL_ADD    = 0;
  localparam int SCALE_MUL    = TOTAL_ADD + 2;
  localparam int SCORE_STAGE  = SCALE_MUL + 3;
  localparam int ALPHA_SUB    = SCORE_STAGE + 1;
  localparam int P_SUB        = SCORE_STAGE + 2;
  localparam int ALPHA_OUT    = ALPHA_SUB + 2 + EXP_CYCLES;
  localparam int P_OUT        = P_SUB + 2 + EXP_CYCLES;
  localparam int WEIGHT_STAGE = P_OUT + 1;
  localparam int SUM_MUL      = ALPHA_OUT;
  localparam int SUM_ADD      = SUM_MUL + 3;
  localparam int SUM_OUT      = SUM_ADD + 2;

  localparam logic [31:0] F32_POS_ZERO = 32'h0000_0000;

  // STAGE TRACKING
  logic [SUM_OUT:1] stage_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[SUM_OUT-1:1], sums_valid};
  end

  // CLOCK GATE
  logic softmax_clk;

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (sums_valid || stage_valid != '0 || emit_busy),
    .test_enable (scan_en),
    .gated_clk   (softmax_clk)
  );

  // TOKEN TAG
  token_tag_t tag;

  always_ff @(posedge softmax_clk) begin
    if (sums_valid)
      tag <= sums_tag;
  end

  // SHARED ADDER
  // One adder takes the score total, m_old - m_new, s - m_new and the new
  // sum term, each in its own stage.
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic        add_subtract;
  logic [31:0] add_result;
  logic [31:0] run_max;
  logic [31:0] prev_max;
  logic [31:0] score_q;
  logic [31:0] product;

  always_comb begin
    if (stage_valid[P_SUB]) begin
      add_a        = score_q;
      add_b        = run_max;
      add_subtract = 1'b1;
    end else if (stage_valid[ALPHA_SUB]) begin
      add_a        = prev_max;
      add_b        = run_max;
      add_subtract = 1'b1;
    end else if (stage_valid[SUM_ADD]) begin
      add_a        = product;
      add_b        = weight;
      add_subtract = 1'b0;
    end else begin
      add_a        = even_sum;
      add_b        = odd_sum;
      add_subtract = 1'b0;
    end
  end

  fp32_add u_add (
    .clk      (softmax_clk),
    .a        (add_a),
    .b        (add_b),
    .subtract (add_subtract),
    .sum      (add_result)
  );

  // SHARED MULTIPLIER
  // Scales the total by 1/sqrt(DIMS) and forms l * alpha, two cycles a
  // token. The partial emitter uses it in all other cycles and holds off
  // while mul_claim is high.
  logic [31:0] prev_sum;
  logic [31:0] exp_result;
  logic [31:0] mul_a;
  logic [31:0] mul_b;

  assign mul_claim = sums_valid || stage_valid[SUM_MUL-2];

  always_comb begin
    if (stage_valid[SUM_MUL]) begin
      mul_a = prev_sum;
      mul_b = exp_result;
    end else if (stage_valid[SCALE_MUL]) begin
      mul_a = add_result;
      mul_b = F32_RSQRT_DIMS;
    end else begin
      mul_a = emit_a;
      mul_b = emit_b;
    end
  end

  fp32_mul u_mul (
    .clk     (softmax_clk),
    .a       (mul_a),
    .b       (mul_b),
    .product (product)
  );

  assign mul_product = product;

  // RUNNING MAX
  // One-cycle loop: the compare and select feed the max register directly.
  logic        score_valid;
  logic [31:0] score;
  logic [31:0] run_sum;
  logic [31:0] max_before;
  logic [31:0] max_after;

  assign score_valid = stage_valid[SCORE_STAGE];
  assign score       = product;
  assign max_before  = tag.first ? F32_NEG_INF : run_max;

  fp32_max u_max (
    .a   (max_before),
    .b   (score),
    .max (max_after)
  );

  always_ff @(posedge softmax_clk) begin
    if (score_valid) begin
      run_max  <= max_after;
      prev_max <= max_before;
      prev_sum <= tag.first ? F32_POS_ZERO : run_sum;
      score_q  <= score;
    end
  end

  // SHARED EXP
  fp32_exp u_exp (
    .clk    (softmax_clk),
    .x      (add_result),
    .result (exp_result)
  );

  always_ff @(posedge softmax_clk) begin
    if (stage_valid[ALPHA_OUT])
      rescale <= exp_result;
    if (stage_valid[P_OUT])
      weight <= exp_result;
  end

  // SUM UPDATE
  always_ff @(posedge softmax_clk) begin
    if (stage_valid[SUM_OUT])
      run_sum <= add_result;
  end

  // OUTPUTS
  assign weight_valid = stage_valid[WEIGHT_STAGE];
  assign weight_tag   = tag;
  assign stats_valid  = stage_valid[SUM_OUT] && tag.last;
  assign stats_entry  = tag.entry;
  assign stats_max    = run_max;
  assign stats_sum    = add_result;

endmodule
