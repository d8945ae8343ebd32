// One attention partition: score, online softmax, PV and partial emission per split.
module attn_partition
  import attn_pkg::*;
  import part_types::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         qry_valid,
  input  logic [1:0]   qry_slot,
  input  logic [4:0]   qry_addr,
  input  logic [63:0]  qry_data,
  input  logic         split_valid,
  input  logic [1:0]   split_qslot,
  input  logic [9:0]   split_blocks,
  input  logic [4:0]   split_last_tokens,
  input  logic [3:0]   split_tag,
  output logic         split_done,
  input  logic         kv_valid,
  input  logic [8:0]   kv_addr,
  input  logic [127:0] kv_data,
  input  logic         kv_err,
  output logic         kv_credit,
  output logic         part_valid,
  output logic [3:0]   part_tag,
  output logic         part_err,
  output logic         part_last,
  output logic [63:0]  part_data,
  input  logic         bist_active,
  input  logic         bist_start,
  input  logic         bist_down,
  input  logic [1:0]   bist_count,
  input  logic [3:0]   bist_ops,
  input  logic         bist_checker,
  input  logic         bist_clear,
  output logic         bist_done,
  output logic [6:0]   bist_fail
);

  // LANE COUNT CHECK
  // Only one and two lanes fit the 64-bit accumulator word and 128 dimensions.
  if (LANES != 1 && LANES != 2) begin : lanes_check
    lanes_must_be_1_or_2 u_stop ();
  end

  // RESET REGISTER
  // The reset port has half a period of budget like every other port, so it is
  // registered here before it reaches the clock-gate enables.
  logic rst_n;

  always_ff @(posedge core_clk)
    rst_n <= core_rst_n;

  assign scan_out = '0;

  // MEMORY BIST
  logic       mem_active;
  logic       mem_clear;
  logic       buffer_ce, buffer_we, buffer_pol, buffer_checker;
  logic [7:0] buffer_addr;
  logic       acc_ce, acc_we, acc_pol, acc_checker;
  logic [5:0] acc_addr;
  logic       query_ce, query_we, query_pol, query_checker;
  logic [6:0] query_bist_addr;
  logic [6:0] macro_fail;

  part_bist u_bist (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .bist_active    (bist_active),
    .bist_start     (bist_start),
    .bist_down      (bist_down),
    .bist_count     (bist_count),
    .bist_ops       (bist_ops),
    .bist_checker   (bist_checker),
    .bist_clear     (bist_clear),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .macro_fail     (macro_fail),
    .mem_active     (mem_active),
    .mem_clear      (mem_clear),
    .buffer_ce      (buffer_ce),
    .buffer_we      (buffer_we),
    .buffer_addr    (buffer_addr),
    .buffer_pol     (buffer_pol),
    .buffer_checker (buffer_checker),
    .acc_ce         (acc_ce),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_pol        (acc_pol),
    .acc_checker    (acc_checker),
    .query_ce       (query_ce),
    .query_we       (query_we),
    .query_addr     (query_bist_addr),
    .query_pol      (query_pol),
    .query_checker  (query_checker)
  );

  // QUERY BUFFER
  logic        query_read;
  logic [6:0]  query_addr;
  logic [63:0] query_data;

  part_query_buffer u_query (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .qry_valid    (qry_valid),
    .qry_slot     (qry_slot),
    .qry_addr     (qry_addr),
    .qry_data     (qry_data),
    .query_read   (query_read),
    .query_addr   (query_addr),
    .query_data   (query_data),
    .bist_active  (mem_active),
    .bist_ce      (query_ce),
    .bist_we      (query_we),
    .bist_addr    (query_bist_addr),
    .bist_pol     (query_pol),
    .bist_checker (query_checker),
    .bist_clear   (mem_clear),
    .bist_fail    (macro_fail[6])
  );

  // K/V BUFFERS
  logic [1:0]   set_full;
  logic [1:0]   set_error;
  logic         consume;
  logic         consume_set;
  logic         key_read;
  logic         key_set;
  logic [7:0]   key_addr;
  logic [127:0] key_data;
  logic         value_read;
  logic         value_set;
  logic [7:0]   value_addr;
  logic [127:0] value_data;

  part_kv_buffers u_buffers (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .kv_valid     (kv_valid),
    .kv_addr      (kv_addr),
    .kv_data      (kv_data),
    .kv_err       (kv_err),
    .set_full     (set_full),
    .set_error    (set_error),
    .consume      (consume),
    .consume_set  (consume_set),
    .key_read     (key_read),
    .key_set      (key_set),
    .key_addr     (key_addr),
    .key_data     (key_data),
    .value_read   (value_read),
    .value_set    (value_set),
    .value_addr   (value_addr),
    .value_data   (value_data),
    .bist_active  (mem_active),
    .bist_ce      (buffer_ce),
    .bist_we      (buffer_we),
    .bist_addr    (buffer_addr),
    .bist_pol     (buffer_pol),
    .bist_checker (buffer_checker),
    .bist_clear   (mem_clear),
    .bist_fail    (macro_fail[3:0])
  );

  // SPLIT CONTROL
  logic       score_ready;
  logic       issue;
  logic [1:0] issue_qslot;
  token_tag_t issue_tag;
  logic [7:0] entry_tags;
  logic [1:0] entry_errors;

  part_split_ctrl u_split (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .split_valid       (split_valid),
    .split_qslot       (split_qslot),
    .split_blocks      (split_blocks),
    .split_last_tokens (split_last_tokens),
    .split_tag         (split_tag),
    .set_full          (set_full),
    .set_error         (set_error),
    .consume           (consume),
    .consume_set       (consume_set),
    .score_ready       (score_ready),
    .issue             (issue),
    .issue_qslot       (issue_qslot),
    .issue_tag         (issue_tag),
    .entry_tags        (entry_tags),
    .entry_errors      (entry_errors)
  );

  // SCORE
  logic        set_release;
  logic        sums_valid;
  logic [31:0] even_sum;
  logic [31:0] odd_sum;
  token_tag_t  sums_tag;

  score_unit u_score (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (issue),
    .start_qslot (issue_qslot),
    .start_tag   (issue_tag),
    .ready       (score_ready),
    .key_read    (key_read),
    .key_set     (key_set),
    .key_addr    (key_addr),
    .key_data    (key_data),
    .set_release (set_release),
    .query_read  (query_read),
    .query_addr  (query_addr),
    .query_data  (query_data),
    .sums_valid  (sums_valid),
    .even_sum    (even_sum),
    .odd_sum     (odd_sum),
    .sums_tag    (sums_tag)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      kv_credit <= 1'b0;
    else
      kv_credit <= set_release;
  end

  // SOFTMAX
  logic        weight_valid;
  logic [31:0] weight;
  logic [31:0] rescale;
  token_tag_t  weight_tag;
  logic        stats_valid;
  logic        stats_entry;
  logic [31:0] stats_max;
  logic [31:0] stats_sum;
  logic        mul_claim;
  logic        emit_busy;
  logic [31:0] emit_a;
  logic [31:0] emit_b;
  logic [31:0] mul_product;

  softmax_unit u_softmax (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sums_valid   (sums_valid),
    .even_sum     (even_sum),
    .odd_sum      (odd_sum),
    .sums_tag     (sums_tag),
    .weight_valid (weight_valid),
    .weight       (weight),
    .rescale      (rescale),
    .weight_tag   (weight_tag),
    .stats_valid  (stats_valid),
    .stats_entry  (stats_entry),
    .stats_max    (stats_max),
    .stats_sum    (stats_sum),
    .mul_claim    (mul_claim),
    .emit_busy    (emit_busy),
    .emit_a       (emit_a),
    .emit_b       (emit_b),
    .mul_product  (mul_product)
  );

  // PV
  logic        row_done;
  logic        row_entry;
  logic        emit_read;
  logic        emit_entry;
  logic [5:0]  emit_addr;
  logic [63:0] emit_data;

  pv_unit u_pv (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .weight_valid (weight_valid),
    .weight       (weight),
    .rescale      (rescale),
    .weight_tag   (weight_tag),
    .value_read   (value_read),
    .value_set    (value_set),
    .value_addr   (value_addr),
    .value_data   (value_data),
    .row_done     (row_done),
    .row_entry    (row_entry),
    .emit_read    (emit_read),
    .emit_entry   (emit_entry),
    .emit_addr    (emit_addr),
    .emit_data    (emit_data),
    .bist_active  (mem_active),
    .bist_ce      (acc_ce),
    .bist_we      (acc_we),
    .bist_addr    (acc_addr),
    .bist_pol     (acc_pol),
    .bist_checker (acc_checker),
    .bist_clear   (mem_clear),
    .bist_fail    (macro_fail[5:4])
  );

  // PARTIAL EMISSION
  partial_emitter u_emitter (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .stats_valid  (stats_valid),
    .stats_entry  (stats_entry),
    .stats_max    (stats_max),
    .stats_sum    (stats_sum),
    .row_done     (row_done),
    .row_entry    (row_entry),
    .entry_tags   (entry_tags),
    .entry_errors (entry_errors),
    .acc_read     (emit_read),
    .acc_entry    (emit_entry),
    .acc_addr     (emit_addr),
    .acc_data     (emit_data),
    .part_valid   (part_valid),
    .part_tag     (part_tag),
    .part_err     (part_err),
    .part_last    (part_last),
    .part_data    (part_data),
    .split_done   (split_done),
    .mul_claim    (mul_claim),
    .mul_busy     (emit_busy),
    .mul_a        (emit_a),
    .mul_b        (emit_b),
    .mul_product  (mul_product)
  );

endmodule
