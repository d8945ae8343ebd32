// Normalizes a finished accumulator row by 1/l and sends it as a partial.
module partial_emitter (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stats_valid,
  input  logic        stats_entry,
  input  logic [31:0] stats_max,
  input  logic [31:0] stats_sum,
  input  logic        row_done,
  input  logic        row_entry,
  input  logic [7:0]  entry_tags,     // split_tag of split slots 1 and 0
  input  logic [1:0]  entry_errors,
  output logic        acc_read,
  output logic        acc_entry,
  output logic [5:0]  acc_addr,
  input  logic [63:0] acc_data,       // cycle after acc_read
  output logic        part_valid,
  output logic [3:0]  part_tag,
  output logic        part_err,
  output logic        part_last,
  output logic [63:0] part_data,
  output logic        split_done,
  input  logic        mul_claim,      // shared multiplier taken in two cycles
  output logic        mul_busy,
  output logic [31:0] mul_a,
  output logic [31:0] mul_b,
  input  logic [31:0] mul_product
);

  localparam int LOG_CYCLES = 6;      // fp32_ln latency
  localparam int LOAD_STAGE = 1;
  localparam int MUL_STAGE  = 2;
  localparam int OUT_STAGE  = MUL_STAGE + 3;
  localparam logic [6:0] LAST_STEP = 7'd127;

  typedef enum logic [1:0] {
    IDLE,
    FACTORS,
    HEAD,
    ROW
  } state_t;

  // SPLIT STATISTICS
  logic [31:0] split_max [2];
  logic [31:0] split_sum [2];

  always_ff @(posedge core_clk) begin
    if (stats_valid) begin
      split_max[stats_entry] <= stats_max;
      split_sum[stats_entry] <= stats_sum;
    end
  end

  // EMISSION CONTROL
  state_t     state;
  logic       entry;
  logic [1:0] row_ready;
  logic       issuing;
  logic [6:0] step;
  logic [2:0] wait_count;
  logic       recip_done;
  logic       recip_seen;
  logic       begin_split;
  logic       row_sent;
  logic       advance;

  logic [OUT_STAGE:1] stage_valid;
  logic [6:0]         stage_step [1:OUT_STAGE];

  assign begin_split = state == IDLE && row_ready[entry];
  assign advance     = issuing && !mul_claim;
  assign row_sent    = stage_valid[OUT_STAGE] && stage_step[OUT_STAGE] == LAST_STEP;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      entry      <= 1'b0;
      row_ready  <= '0;
      issuing    <= 1'b0;
      recip_seen <= 1'b0;
      wait_count <= '0;
    end else begin
      if (row_done)
        row_ready[row_entry] <= 1'b1;

      case (state)
        IDLE: begin
          if (begin_split) begin
            state      <= FACTORS;
            recip_seen <= 1'b0;
            wait_count <= '0;
          end
        end
        FACTORS: begin
          if (recip_done)
            recip_seen <= 1'b1;
          if (wait_count != 3'(LOG_CYCLES))
            wait_count <= wait_count + 1'b1;
          if (recip_seen && wait_count == 3'(LOG_CYCLES))
            state <= HEAD;
        end
        HEAD: begin
          state   <= ROW;
          issuing <= 1'b1;
        end
        ROW: begin
          if (advance && step == LAST_STEP)
            issuing <= 1'b0;
          if (row_sent) begin
            state            <= IDLE;
            row_ready[entry] <= 1'b0;
            entry            <= !entry;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == HEAD)
      step <= '0;
    else if (advance)
      step <= step + 1'b1;
  end

  // STAGE TRACKING
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[OUT_STAGE-1:1], advance};
  end

  always_ff @(posedge core_clk) begin
    stage_step[1] <= step;
    for (int i = 2; i <= OUT_STAGE; i++)
      stage_step[i] <= stage_step[i-1];
  end

  // CLOCK GATE
  // Open during reset as well, so the reciprocal unit's control clears.
  logic emit_clk;

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (state != IDLE || begin_split || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (emit_clk)
  );

  // ROW FACTORS
  logic [31:0] row_scale;
  logic [31:0] log_sum;

  fp32_recip u_recip (
    .clk    (emit_clk),
    .rst_n  (rst_n),
    .start  (begin_split),
    .x      (split_sum[entry]),
    .done   (recip_done),
    .result (row_scale)
  );

  // The input is held from the split's end, so the output is settled once
  // the pipeline has seen LOG_CYCLES open edges.
  fp32_ln u_log (
    .clk    (emit_clk),
    .x      (split_sum[entry]),
    .result (log_sum)
  );

  // ROW READ AND SCALE
  // Steps advance only when the shared multiplier is free two cycles later,
  // so the word register moves only with a valid step.
  logic [63:0] acc_word;
  logic [31:0] scaled;
  logic [31:0] low_scaled;

  assign acc_read  = advance && !step[0];
  assign acc_entry = entry;
  assign acc_addr  = step[6:1];

  always_ff @(posedge emit_clk) begin
    if (stage_valid[LOAD_STAGE]) begin
      if (!stage_step[LOAD_STAGE][0])
        acc_word <= acc_data;
      else
        acc_word <= acc_word >> 32;
    end
  end

  assign mul_busy = issuing || stage_valid != '0;
  assign mul_a    = acc_word[31:0];
  assign mul_b    = row_scale;
  assign scaled   = mul_product;

  // PARTIAL BEATS
  logic head_beat;
  logic row_beat;

  assign head_beat = state == HEAD;
  assign row_beat  = stage_valid[OUT_STAGE] && stage_step[OUT_STAGE][0];

  always_ff @(posedge emit_clk) begin
    if (stage_valid[OUT_STAGE] && !stage_step[OUT_STAGE][0])
      low_scaled <= scaled;
    if (head_beat) begin
      part_data <= {log_sum, split_max[entry]};
      part_tag  <= entry_tags[4*entry +: 4];
      part_err  <= entry_errors[entry];
    end else if (row_beat) begin
      part_data <= {scaled, low_scaled};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_last  <= 1'b0;
      split_done <= 1'b0;
    end else begin
      part_valid <= head_beat || row_beat;
      part_last  <= row_sent;
      split_done <= part_valid && part_last;
    end
  end

endmodule
