// Dot product of the query row with one key row per token, as two partial sums.
module score_unit
  import attn_pkg::*;
  import part_types::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [1:0]   start_qslot,
  input  token_tag_t   start_tag,
  output logic         ready,
  output logic         key_read,
  output logic         key_set,
  output logic [7:0]   key_addr,
  input  logic [127:0] key_data,
  output logic         set_release,   // K reads of a block's last token done
  output logic         query_read,
  output logic [6:0]   query_addr,
  input  logic [63:0]  query_data,
  output logic         sums_valid,
  output logic [31:0]  even_sum,      // pairs 0, 2, ..., 62
  output logic [31:0]  odd_sum,       // pairs 1, 3, ..., 63
  output token_tag_t   sums_tag
);

  localparam int TOKEN_CYCLES = DIMS / LANES;
  localparam int KEY_STEP     = 8 / LANES;   // cycles per key word
  localparam int QUERY_STEP   = 4 / LANES;   // cycles per query word
  localparam int OPERAND_BITS = 16 * LANES;
  localparam int STEP_BITS    = $clog2(TOKEN_CYCLES);
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(TOKEN_CYCLES - 1);
  localparam logic [STEP_BITS-1:0] LAST_KEY_STEP = STEP_BITS'(TOKEN_CYCLES - KEY_STEP);

  // STAGES FROM THE READ CYCLE
  localparam int LOAD_STAGE = 1;
  localparam int MUL_STAGE  = 2;
  localparam int PAIR_STAGE = MUL_STAGE + 2;
  localparam int ACC_STAGE  = PAIR_STAGE + 2;
  localparam int SUM_STAGE  = ACC_STAGE + 2;

  localparam logic [31:0] F32_NEG_ZERO = 32'h8000_0000;

  // TOKEN STEP
  logic                 busy;
  logic [STEP_BITS-1:0] step;
  logic [1:0]           qslot;
  token_tag_t           tag;
  token_tag_t           tag_late;

  assign ready = !busy || step == LAST_STEP;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
    else if (step == LAST_STEP)
      busy <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      step  <= '0;
      qslot <= start_qslot;
      tag   <= start_tag;
    end else if (busy) begin
      step <= step + 1'b1;
    end
  end

  // The tag moves on at the last step, because the next token's start
  // overwrites the issue copy while this token is still in the adders.
  always_ff @(posedge core_clk) begin
    if (busy && step == LAST_STEP)
      tag_late <= tag;
  end

  // BUFFER READS
  assign key_read   = busy && step % STEP_BITS'(KEY_STEP) == '0;
  assign key_set    = tag.set;
  assign key_addr   = {tag.token, 4'(step / STEP_BITS'(KEY_STEP))};
  assign query_read = busy && step % STEP_BITS'(QUERY_STEP) == '0;
  assign query_addr = {qslot, 5'(step / STEP_BITS'(QUERY_STEP))};

  // SET RELEASE
  // The set is released at the block's last K read, while the PV unit still
  // reads its V words for 88 cycles. A refill writes its 256 K words before
  // any V word, so its V half comes at least 256 cycles after the release.
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      set_release <= 1'b0;
    else
      set_release <= busy && step == LAST_KEY_STEP && tag.block_last;
  end

  // STAGE TRACKING
  logic [SUM_STAGE:1]   stage_valid;
  logic [STEP_BITS-1:0] stage_step [1:SUM_STAGE];

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[SUM_STAGE-1:1], busy};
  end

  always_ff @(posedge core_clk) begin
    stage_step[1] <= step;
    for (int i = 2; i <= SUM_STAGE; i++)
      stage_step[i] <= stage_step[i-1];
  end

  // CLOCK GATE
  logic score_clk;

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (busy || stage_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  // OPERAND WORDS
  // Both words shift down by one product group a cycle, so the multipliers
  // always take the low bits and no operand select sits in front of them.
  logic [127:0] key_word;
  logic [63:0]  query_word;
  logic         key_load;
  logic         query_load;

  assign key_load   = stage_step[LOAD_STAGE] % STEP_BITS'(KEY_STEP) == '0;
  assign query_load = stage_step[LOAD_STAGE] % STEP_BITS'(QUERY_STEP) == '0;

  always_ff @(posedge score_clk) begin
    key_word   <= key_load ? key_data : key_word >> OPERAND_BITS;
    query_word <= query_load ? query_data : query_word >> OPERAND_BITS;
  end

  // PRODUCTS
  logic [31:0] product [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : products
    bf16_mul u_mul (
      .clk     (score_clk),
      .a       (query_word[16*lane +: 16]),
      .b       (key_word[16*lane +: 16]),
      .product (product[lane])
    );
  end

  // PAIR SUM
  logic [31:0] pair_a;
  logic [31:0] pair_b;
  logic [31:0] pair_sum;
  logic [STEP_BITS-1:0] pair_index;
  logic        pair_done;

  if (LANES == 2) begin : pair_wide
    assign pair_a     = product[0];
    assign pair_b     = product[1];
    assign pair_index = stage_step[ACC_STAGE];
    assign pair_done  = stage_valid[SUM_STAGE];
  end else begin : pair_narrow
    logic [31:0] even_product;

    always_ff @(posedge score_clk) begin
      if (!stage_step[PAIR_STAGE][0])
        even_product <= product[0];
    end

    assign pair_a     = even_product;
    assign pair_b     = product[0];
    assign pair_index = stage_step[ACC_STAGE] >> 1;
    assign pair_done  = stage_valid[SUM_STAGE] && stage_step[SUM_STAGE][0];
  end

  fp32_add u_pair (
    .clk      (score_clk),
    .a        (pair_a),
    .b        (pair_b),
    .subtract (1'b0),
    .sum      (pair_sum)
  );

  // ACCUMULATE
  // Even and odd pair sums alternate through the two adder stages, which
  // hold the two accumulators. -0 starts each one, since -0 + x = x exactly.
  logic [31:0] acc_sum;
  logic [31:0] acc_hold;
  logic [31:0] acc_feedback;
  logic [31:0] acc_a;

  assign acc_feedback = LANES == 2 ? acc_sum : acc_hold;
  assign acc_a        = pair_index < STEP_BITS'(2) ? F32_NEG_ZERO : acc_feedback;

  fp32_add u_acc (
    .clk      (score_clk),
    .a        (acc_a),
    .b        (pair_sum),
    .subtract (1'b0),
    .sum      (acc_sum)
  );

  always_ff @(posedge score_clk) begin
    if (pair_done)
      acc_hold <= acc_sum;
  end

  // TOKEN SUMS
  // Both sums are valid for this one cycle only. The softmax adds them and
  // scales the total in its own adder and multiplier, which are mostly idle.
  assign sums_valid = stage_valid[SUM_STAGE] && stage_step[SUM_STAGE] == LAST_STEP;
  assign even_sum   = acc_hold;
  assign odd_sum    = acc_sum;
  assign sums_tag   = tag_late;

endmodule
