// Weighted value accumulation into the split's accumulator, one word a cycle.
module pv_unit
  import attn_pkg::*;
  import part_types::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         weight_valid,
  input  logic [31:0]  weight,
  input  logic [31:0]  rescale,
  input  token_tag_t   weight_tag,
  output logic         value_read,
  output logic         value_set,
  output logic [7:0]   value_addr,
  input  logic [127:0] value_data,
  output logic         row_done,      // split's last token written
  output logic         row_entry,
  input  logic         emit_read,
  input  logic         emit_entry,
  input  logic [5:0]   emit_addr,
  output logic [63:0]  emit_data,
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_pol,
  input  logic         bist_checker,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  localparam int TOKEN_CYCLES = DIMS / LANES;
  localparam int VALUE_STEP   = 8 / LANES;   // cycles per value word
  localparam int OPERAND_BITS = 16 * LANES;
  localparam int STEP_BITS    = $clog2(TOKEN_CYCLES);
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(TOKEN_CYCLES - 1);

  // STAGES FROM THE READ CYCLE
  localparam int LOAD_STAGE  = 1;
  localparam int MUL_STAGE   = 2;
  localparam int ADD_STAGE   = MUL_STAGE + 3;
  localparam int WRITE_STAGE = ADD_STAGE + 2;

  // TOKEN STEP
  logic                 busy;
  logic [STEP_BITS-1:0] step;
  token_tag_t           tag;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      busy <= 1'b0;
    else if (weight_valid)
      busy <= 1'b1;
    else if (step == LAST_STEP)
      busy <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (weight_valid) begin
      step <= '0;
      tag  <= weight_tag;
    end else if (busy) begin
      step <= step + 1'b1;
    end
  end

  // STAGE TRACKING
  logic [WRITE_STAGE:1] stage_valid;
  logic [STEP_BITS-1:0] stage_step  [1:WRITE_STAGE];
  logic [WRITE_STAGE:1] stage_first;
  logic [WRITE_STAGE:1] stage_last;
  logic [WRITE_STAGE:1] stage_entry;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[WRITE_STAGE-1:1], busy};
  end

  always_ff @(posedge core_clk) begin
    stage_step[1] <= step;
    for (int i = 2; i <= WRITE_STAGE; i++)
      stage_step[i] <= stage_step[i-1];
    stage_first <= {stage_first[WRITE_STAGE-1:1], tag.first};
    stage_last  <= {stage_last[WRITE_STAGE-1:1], tag.last};
    stage_entry <= {stage_entry[WRITE_STAGE-1:1], tag.entry};
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      row_done <= 1'b0;
    else
      row_done <= stage_valid[WRITE_STAGE] && stage_step[WRITE_STAGE] == LAST_STEP && stage_last[WRITE_STAGE];
  end

  always_ff @(posedge core_clk) begin
    if (stage_valid[WRITE_STAGE])
      row_entry <= stage_entry[WRITE_STAGE];
  end

  // CLOCK GATE
  logic pv_clk;

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (busy || stage_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (pv_clk)
  );

  // VALUE READS
  assign value_read = busy && step % STEP_BITS'(VALUE_STEP) == '0;
  assign value_set  = tag.set;
  assign value_addr = {tag.token, 4'(step / STEP_BITS'(VALUE_STEP))};

  // ACCUMULATOR ACCESS
  logic        acc_read;
  logic [5:0]  acc_read_addr;
  logic        acc_write;
  logic [5:0]  acc_write_addr;
  logic [63:0] acc_write_data;
  logic [63:0] acc_rdata [2];
  logic        emit_entry_q;

  if (LANES == 2) begin : read_wide
    assign acc_read      = busy && !tag.first;
    assign acc_read_addr = 6'(step);
  end else begin : read_narrow
    assign acc_read      = busy && !tag.first && !step[0];
    assign acc_read_addr = 6'(step >> 1);
  end

  always_ff @(posedge core_clk) begin
    if (emit_read)
      emit_entry_q <= emit_entry;
  end

  assign emit_data = emit_entry_q ? acc_rdata[1] : acc_rdata[0];

  for (genvar i = 0; i < 2; i++) begin : accumulators
    logic reading;
    logic emitting;

    assign reading  = acc_read && tag.entry == 1'(i);
    assign emitting = emit_read && emit_entry == 1'(i);

    sram_64x64_1r1w u_acc (
      .clk          (core_clk),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .ren          (reading || emitting),
      .raddr        (emitting ? emit_addr : acc_read_addr),
      .rdata        (acc_rdata[i]),
      .wen          (acc_write && stage_entry[WRITE_STAGE] == 1'(i)),
      .waddr        (acc_write_addr),
      .wdata        (acc_write_data),
      .bist_active  (bist_active),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_pol     (bist_pol),
      .bist_checker (bist_checker),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[i])
    );
  end

  // OPERAND WORDS
  logic [127:0] value_word;
  logic [63:0]  old_word;
  logic [31:0]  weight_q;
  logic [31:0]  rescale_q;
  logic         value_load;

  assign value_load = stage_step[LOAD_STAGE] % STEP_BITS'(VALUE_STEP) == '0;

  always_ff @(posedge pv_clk) begin
    value_word <= value_load ? value_data : value_word >> OPERAND_BITS;
  end

  if (LANES == 2) begin : old_wide
    always_ff @(posedge pv_clk) begin
      old_word <= stage_entry[LOAD_STAGE] ? acc_rdata[1] : acc_rdata[0];
    end
  end else begin : old_narrow
    always_ff @(posedge pv_clk) begin
      if (!stage_step[LOAD_STAGE][0])
        old_word <= stage_entry[LOAD_STAGE] ? acc_rdata[1] : acc_rdata[0];
      else
        old_word <= old_word >> 32;
    end
  end

  // p and alpha are taken as the token's first word loads, while the
  // softmax still holds them, and kept for the whole pass.
  always_ff @(posedge pv_clk) begin
    if (stage_valid[LOAD_STAGE] && stage_step[LOAD_STAGE] == '0) begin
      weight_q  <= weight;
      rescale_q <= rescale;
    end
  end

  // LANES
  logic [31:0] result [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    pv_lane u_lane (
      .clk       (pv_clk),
      .old_value (old_word[32*lane +: 32]),
      .rescale   (rescale_q),
      .weight    (weight_q),
      .value     (value_word[16*lane +: 16]),
      .first     (stage_first[ADD_STAGE]),
      .result    (result[lane])
    );
  end

  // WRITE BACK
  if (LANES == 2) begin : write_wide
    assign acc_write      = stage_valid[WRITE_STAGE];
    assign acc_write_addr = 6'(stage_step[WRITE_STAGE]);
    assign acc_write_data = {result[1], result[0]};
  end else begin : write_narrow
    logic [31:0] low_result;

    always_ff @(posedge pv_clk) begin
      if (!stage_step[WRITE_STAGE][0])
        low_result <= result[0];
    end

    assign acc_write      = stage_valid[WRITE_STAGE] && stage_step[WRITE_STAGE][0];
    assign acc_write_addr = 6'(stage_step[WRITE_STAGE] >> 1);
    assign acc_write_data = {result[0], low_result};
  end

endmodule
