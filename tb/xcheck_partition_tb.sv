// Four-state reset check of the partition alone, for its RTL or its gate-level netlist.
`timescale 1ns/1ps

module xcheck_partition_tb;

  // CLOCK
  logic core_clk = 1'b0;

  always #0.5555 core_clk = ~core_clk;

  // DUT PORTS
  logic         core_rst_n = 1'b0;
  logic         bist_active = 1'b0;
  logic         bist_start = 1'b0;
  logic         bist_clear = 1'b0;
  logic         split_done;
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
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out),
    .qry_valid         (1'b0),
    .qry_slot          (2'd0),
    .qry_addr          (5'd0),
    .qry_data          (64'd0),
    .split_valid       (1'b0),
    .split_qslot       (2'd0),
    .split_blocks      (10'd1),
    .split_last_tokens (5'd1),
    .split_tag         (4'd0),
    .split_done        (split_done),
    .kv_valid          (1'b0),
    .kv_addr           (9'd0),
    .kv_data           (128'd0),
    .kv_err            (1'b0),
    .kv_credit         (kv_credit),
    .part_valid        (part_valid),
    .part_tag          (part_tag),
    .part_err          (part_err),
    .part_last         (part_last),
    .part_data         (part_data),
    .bist_active       (bist_active),
    .bist_start        (bist_start),
    .bist_down         (1'b0),
    .bist_count        (2'd1),
    .bist_ops          (4'b0010),
    .bist_checker      (1'b0),
    .bist_clear        (bist_clear),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // CHECKS
  // The fail flags are sticky and only bist_clear clears them, not the core reset, so they
  // are checked from the first clear on. The beat's tag, error and last flags are read only
  // with part_valid. Only the first ten errors are printed.
  // In a netlist (+stitched) scan_out is the last flop of each chain, which no reset reaches,
  // so it is checked on the RTL alone.
  int errors = 0;
  int cycles = 0;
  bit stitched = 1'b0;

  task automatic check_known(input string when, input bit fail_flags);
    if (((^{split_done, kv_credit, part_valid, bist_done}) === 1'bx) ||
        (fail_flags && (^bist_fail) === 1'bx) || (!stitched && (^scan_out) === 1'bx)) begin
      if (errors < 10)
        $display("XCHECK ERROR %t %s: split_done %b kv_credit %b part_valid %b bist_done %b bist_fail %b scan_out %b",
                 $realtime, when, split_done, kv_credit, part_valid, bist_done, bist_fail, scan_out);
      errors++;
    end
    if (part_valid === 1'b1 && (^{part_tag, part_err, part_last}) === 1'bx) begin
      if (errors < 10)
        $display("XCHECK ERROR %t %s: part_tag %b part_err %b part_last %b", $realtime, when, part_tag,
                 part_err, part_last);
      errors++;
    end
  endtask

  initial begin
    stitched = $test$plusargs("stitched");
    if (stitched)
      $display("scan_out not checked: stitched chains");

    // core reset at the slice's minimum, then idle
    #160;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (300) begin
      @(negedge core_clk);
      check_known("after reset", 1'b0);
    end

    // clear the fail flags, then one BIST write element over every macro
    bist_clear = 1'b1;
    @(negedge core_clk);
    bist_clear = 1'b0;
    bist_active = 1'b1;
    repeat (4) @(negedge core_clk);
    bist_start = 1'b1;
    @(negedge core_clk);
    bist_start = 1'b0;
    repeat (2000) begin
      @(negedge core_clk);
      cycles++;
      check_known("in a BIST element", 1'b1);
      if (bist_done === 1'b1)
        break;
    end
    $display("BIST element done after %0d cycles", cycles);
    if (bist_done !== 1'b1) begin
      $display("XCHECK ERROR %t: BIST element not done", $realtime);
      errors++;
    end
    bist_active = 1'b0;
    repeat (10) begin
      @(negedge core_clk);
      check_known("after BIST", 1'b1);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
