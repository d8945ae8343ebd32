// Partition bench: loads query rows and K/V blocks, checks each partial bit for bit.
`timescale 1ns/1ps
module tb_partition;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic         qry_valid = 1'b0;
  logic [1:0]   qry_slot;
  logic [4:0]   qry_addr;
  logic [63:0]  qry_data;
  logic         split_valid = 1'b0;
  logic [1:0]   split_qslot;
  logic [9:0]   split_blocks;
  logic [4:0]   split_last_tokens;
  logic [3:0]   split_tag;
  logic         split_done;
  logic         kv_valid = 1'b0;
  logic [8:0]   kv_addr;
  logic [127:0] kv_data;
  logic         kv_err;
  logic         kv_credit;
  logic         part_valid;
  logic [3:0]   part_tag;
  logic         part_err;
  logic         part_last;
  logic [63:0]  part_data;
  logic         bist_done;
  logic [6:0]   bist_fail;
  logic [7:0]   scan_out;

  attn_partition dut (
    .core_clk          (clk),
    .core_rst_n        (rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out),
    .qry_valid         (qry_valid),
    .qry_slot          (qry_slot),
    .qry_addr          (qry_addr),
    .qry_data          (qry_data),
    .split_valid       (split_valid),
    .split_qslot       (split_qslot),
    .split_blocks      (split_blocks),
    .split_last_tokens (split_last_tokens),
    .split_tag         (split_tag),
    .split_done        (split_done),
    .kv_valid          (kv_valid),
    .kv_addr           (kv_addr),
    .kv_data           (kv_data),
    .kv_err            (kv_err),
    .kv_credit         (kv_credit),
    .part_valid        (part_valid),
    .part_tag          (part_tag),
    .part_err          (part_err),
    .part_last         (part_last),
    .part_data         (part_data),
    .bist_active       (1'b0),
    .bist_start        (1'b0),
    .bist_down         (1'b0),
    .bist_count        (2'd0),
    .bist_ops          (4'd0),
    .bist_checker      (1'b0),
    .bist_clear        (1'b0),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // CASE FILES
  // A split line holds {error, tag, last tokens, blocks, query slot}.
  logic [63:0]  query_rows [0:127];
  logic [31:0]  split_lines [0:15];
  logic [127:0] kv_words [0:16383];
  logic [9:0]   kv_addresses [0:16383];   // {error, K/V, word}
  logic [63:0]  expected_beats [0:1039];
  logic [31:0]  expected_scores [0:8191];
  int splits;
  int blocks;
  int gaps;
  int errors = 0;
  bit mid_reset = 1'b0;                  // traffic before a core reset is not checked

  // CREDITS
  int split_credits = 2;
  int kv_credits = 2;

  always @(posedge clk) begin
    if (!rst_n) begin
      split_credits = 2;
      kv_credits = 2;
    end else begin
      if (split_done)
        split_credits++;
      if (kv_credit)
        kv_credits++;
    end
  end

  // PARTIAL CHECK
  int beat = 0;
  int partials = 0;
  int splits_done = 0;
  longint last_beat_cycle = -10;

  always @(posedge clk) begin
    if (rst_n && !mid_reset && part_valid) begin
      logic [31:0] line;
      line = split_lines[partials];
      if (cycle - last_beat_cycle < 2) begin
        $display("ERROR partial beats %0d cycles apart", cycle - last_beat_cycle);
        errors++;
      end
      last_beat_cycle = cycle;
      if (part_data !== expected_beats[partials * 65 + beat]) begin
        if (errors < 20)
          $display("ERROR split %0d beat %0d: %016x, expected %016x", partials, beat, part_data, expected_beats[partials * 65 + beat]);
        errors++;
      end
      if (part_tag !== line[20:17] || part_err !== line[21]) begin
        $display("ERROR split %0d beat %0d: tag %0d error %0d, expected %0d %0d", partials, beat, part_tag, part_err, line[20:17], line[21]);
        errors++;
      end
      if (part_last !== (beat == 64)) begin
        $display("ERROR split %0d beat %0d: part_last %0d", partials, beat, part_last);
        errors++;
      end
      beat++;
      if (beat == 65) begin
        $display("split %0d partial complete at cycle %0d", partials, cycle);
        beat = 0;
        partials++;
      end
    end
    if (rst_n && !mid_reset && split_done) begin
      splits_done++;
      if (splits_done != partials || beat != 0) begin
        $display("ERROR split_done before the partial's last beat");
        errors++;
      end
    end
  end

  // SCORE CHECK
  int scores = 0;

  always @(posedge clk) begin
    if (rst_n && !mid_reset && dut.u_softmax.score_valid) begin
      if (dut.u_softmax.score !== expected_scores[scores]) begin
        if (errors < 20)
          $display("ERROR score %0d: %08x, expected %08x", scores, dut.u_softmax.score, expected_scores[scores]);
        errors++;
      end
      scores++;
    end
  end

  // RATES AND COVERAGE
  longint token_starts [$];
  int deferred_writes = 0;
  int queued_rows = 0;
  longint open_score = 0;
  longint open_softmax = 0;
  longint open_pv = 0;
  longint open_emitter = 0;

  always @(posedge clk) begin
    if (rst_n && !mid_reset) begin
      if (dut.u_score.busy && dut.u_score.step == 0)
        token_starts.push_back(cycle);
      if (dut.u_query.beat_pending && dut.u_query.query_read)
        deferred_writes++;
      if (dut.u_emitter.row_ready == 2'b11)
        queued_rows++;
      open_score   += longint'(dut.u_score.u_gate.enable);
      open_softmax += longint'(dut.u_softmax.u_gate.enable);
      open_pv      += longint'(dut.u_pv.u_gate.enable);
      open_emitter += longint'(dut.u_emitter.u_gate.enable);
    end
  end

  // ACCUMULATOR ACCESSES
  // Each valid token writes the 64 words of its row and each later token reads them, as does
  // the emitter once a split, so both macros together see 64 reads and 64 writes a token.
  longint acc_reads = 0;
  longint acc_writes = 0;

  always @(posedge clk) begin
    if (rst_n && !mid_reset) begin
      acc_reads  += longint'(dut.u_pv.accumulators[0].u_acc.macro.ren_in) + longint'(dut.u_pv.accumulators[1].u_acc.macro.ren_in);
      acc_writes += longint'(dut.u_pv.accumulators[0].u_acc.macro.wen_in) + longint'(dut.u_pv.accumulators[1].u_acc.macro.wen_in);
    end
  end

  // GATED CLOCKS
  // The edges are counted after the cells, so a gate cell held open behind a low enable shows too.
  bit     idle_window = 1'b0;
  longint idle_edges [6];

  initial
    for (int i = 0; i < 6; i++)
      idle_edges[i] = 0;

  always @(posedge dut.u_score.u_gate.gated_clk)      if (idle_window) idle_edges[0]++;
  always @(posedge dut.u_softmax.u_gate.gated_clk)    if (idle_window) idle_edges[1]++;
  always @(posedge dut.u_pv.u_gate.gated_clk)         if (idle_window) idle_edges[2]++;
  always @(posedge dut.u_emitter.u_gate.gated_clk)    if (idle_window) idle_edges[3]++;
  always @(posedge dut.u_query.u_beat_gate.gated_clk) if (idle_window) idle_edges[4]++;
  always @(posedge dut.u_buffers.u_lane_gate.gated_clk) if (idle_window) idle_edges[5]++;

  // DRIVERS
  // Inputs change just after the edge, as they would from the top's flops.
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic send_row(input int slot, input bit invert);
    for (int w = 0; w < 32; w++) begin
      qry_valid <= 1'b1;
      qry_slot  <= 2'(slot);
      qry_addr  <= 5'(w);
      qry_data  <= invert ? ~query_rows[slot * 32 + w] : query_rows[slot * 32 + w];
      step();
      qry_valid <= 1'b0;
      step();
    end
  endtask

  task automatic run_splits();
    bit [3:0] row_sent = '0;
    for (int i = 0; i < splits; i++) begin
      int slot;
      while (split_credits == 0)
        step();
      slot = int'(split_lines[i][1:0]);
      // a row goes out just ahead of its first split, so later rows meet score reads
      if (!row_sent[slot]) begin
        send_row(slot, 1'b0);
        row_sent[slot] = 1'b1;
        repeat (4) step();
      end
      split_valid       <= 1'b1;
      split_qslot       <= split_lines[i][1:0];
      split_blocks      <= split_lines[i][11:2];
      split_last_tokens <= split_lines[i][16:12];
      split_tag         <= split_lines[i][20:17];
      split_credits--;
      step();
      split_valid <= 1'b0;
      step();
    end
  endtask

  task automatic run_blocks();
    for (int b = 0; b < blocks; b++) begin
      while (kv_credits == 0)
        step();
      kv_credits--;
      for (int j = 0; j < 512; j++) begin
        kv_valid <= 1'b1;
        kv_addr  <= kv_addresses[b * 512 + j][8:0];
        kv_err   <= kv_addresses[b * 512 + j][9];
        kv_data  <= kv_words[b * 512 + j];
        step();
        kv_valid <= 1'b0;
        if (gaps != 0)
          repeat ($urandom_range(0, gaps)) step();
      end
    end
  endtask

  // Inverted data, one split running and the next block half written when the core reset comes.
  task automatic cut_traffic();
    mid_reset = 1'b1;
    send_row(0, 1'b1);
    split_valid       <= 1'b1;
    split_qslot       <= 2'd0;
    split_blocks      <= 10'd3;
    split_last_tokens <= 5'd16;
    split_tag         <= 4'd9;
    step();
    split_valid <= 1'b0;
    for (int j = 0; j < 812; j++) begin
      kv_valid <= 1'b1;
      kv_addr  <= kv_addresses[j % 512][8:0];
      kv_err   <= 1'b0;
      kv_data  <= ~kv_words[j % 512];
      step();
    end
    kv_valid <= 1'b0;
    repeat (100) step();
    $display("core reset at cycle %0d, score busy %0d", cycle, dut.u_score.busy);
    rst_n <= 1'b0;
    repeat (10) step();
    rst_n <= 1'b1;
    repeat (3) step();
    mid_reset = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("splits=%d", splits));
    void'($value$plusargs("blocks=%d", blocks));
    if (!$value$plusargs("gaps=%d", gaps))
      gaps = 0;
    $readmemh("query.hex", query_rows);
    $readmemh("splits.hex", split_lines);
    $readmemh("kv.hex", kv_words);
    $readmemh("kvaddr.hex", kv_addresses);
    $readmemh("expect.hex", expected_beats);
    $readmemh("scores.hex", expected_scores);
    // a flipped bit in one expected beat must make the run fail
    if ($test$plusargs("corrupt"))
      expected_beats[10][0] = ~expected_beats[10][0];

    repeat (5) step();
    rst_n <= 1'b1;
    repeat (3) step();
    if ($test$plusargs("midreset"))
      cut_traffic();

    fork
      run_splits();
      run_blocks();
    join_none

    fork
      begin
        while (partials < splits)
          step();
        repeat (10) step();
      end
      begin
        repeat (400000) step();
        $display("ERROR timeout with %0d partials", partials);
        errors++;
      end
    join_any

    // SUMMARY
    if (splits_done != splits) begin
      $display("ERROR %0d split_done pulses for %0d splits", splits_done, splits);
      errors++;
    end
    if (scores == 0) begin
      $display("ERROR no scores seen");
      errors++;
    end
    if (dut.u_score.u_gate.enable || dut.u_softmax.u_gate.enable || dut.u_pv.u_gate.enable
        || dut.u_emitter.u_gate.enable || dut.u_query.u_beat_gate.enable || dut.u_buffers.u_lane_gate.enable) begin
      $display("ERROR a clock gate is open while the partition is idle");
      errors++;
    end
    idle_window = 1'b1;
    repeat (16) step();
    idle_window = 1'b0;
    foreach (idle_edges[i]) begin
      if (idle_edges[i] != 0) begin
        $display("ERROR gated clock %0d (score, softmax, pv, emitter, query, lanes) has %0d edges in 16 idle cycles", i, idle_edges[i]);
        errors++;
      end
    end
    begin
      longint tokens;
      tokens = 0;
      for (int i = 0; i < splits; i++)
        tokens += 16 * (longint'(split_lines[i][11:2]) - 1) + longint'(split_lines[i][16:12]);
      if (acc_reads != 64 * tokens || acc_writes != 64 * tokens) begin
        $display("ERROR accumulator macros: %0d reads and %0d writes for %0d tokens, expected %0d each", acc_reads, acc_writes, tokens, 64 * tokens);
        errors++;
      end
    end
    begin
      int at_64;
      longint widest;
      longint narrowest;
      at_64 = 0;
      widest = 0;
      narrowest = 1 << 30;
      for (int i = 1; i < token_starts.size(); i++) begin
        longint spacing;
        spacing = token_starts[i] - token_starts[i-1];
        widest = spacing > widest ? spacing : widest;
        narrowest = spacing < narrowest ? spacing : narrowest;
        if (spacing == 64)
          at_64++;
      end
      $display("FIGURE tokens %0d, token spacing %0d to %0d cycles, %0d spacings of 64", token_starts.size(), narrowest, widest, at_64);
    end
    $display("FIGURE scores checked %0d, query writes deferred %0d, cycles with two rows waiting %0d", scores, deferred_writes, queued_rows);
    $display("FIGURE gate open cycles: score %0d, softmax %0d, pv %0d, emitter %0d of %0d", open_score, open_softmax, open_pv, open_emitter, cycle);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
