// Partition memory BIST bench: March C- over all seven macros, then two stuck bits.
`timescale 1ns/1ps
module tb_partition_bist;
  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;
  int errors = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic        bist_active = 1'b0;
  logic        bist_start = 1'b0;
  logic        bist_down = 1'b0;
  logic [1:0]  bist_count = '0;
  logic [3:0]  bist_ops = '0;
  logic        bist_checker = 1'b0;
  logic        bist_clear = 1'b0;
  logic        bist_done;
  logic [6:0]  bist_fail;
  logic        split_done;
  logic        kv_credit;
  logic        part_valid;
  logic        part_err;
  logic        part_last;
  logic [3:0]  part_tag;
  logic [63:0] part_data;
  logic [7:0]  scan_out;

  attn_partition dut (
    .core_clk          (clk),
    .core_rst_n        (rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out),
    .qry_valid         (1'b0),
    .qry_slot          (2'd0),
    .qry_addr          (5'd0),
    .qry_data          (64'd0),
    .split_valid       (1'b0),
    .split_qslot       (2'd0),
    .split_blocks      (10'd0),
    .split_last_tokens (5'd0),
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
    .bist_down         (bist_down),
    .bist_count        (bist_count),
    .bist_ops          (bist_ops),
    .bist_checker      (bist_checker),
    .bist_clear        (bist_clear),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // MARCH ELEMENTS
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic element(input bit down, input int count, input logic [3:0] ops, input bit board);
    longint start;
    bist_down    <= down;
    bist_count   <= 2'(count);
    bist_ops     <= ops;
    bist_checker <= board;
    bist_start   <= 1'b1;
    start = cycle;
    step();
    bist_start <= 1'b0;
    step();
    if (bist_done !== 1'b0) begin
      $display("ERROR bist_done still high after the start pulse");
      errors++;
    end
    while (bist_done !== 1'b1)
      step();
    $display("element down=%0d count=%0d ops=%b checker=%0d: %0d cycles, fail=%b", down, count, ops, board, cycle - start, bist_fail);
  endtask

  // Every shape's sequencer must hold its done low from a reset until it has walked an element.
  task automatic quiet_after_reset();
    repeat (16) begin
      step();
      if (dut.u_bist.shape_done !== 3'b000) begin
        $display("ERROR sequencer done %b at cycle %0d with no element since the reset", dut.u_bist.shape_done, cycle);
        errors++;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (5) step();
    rst_n <= 1'b1;
    quiet_after_reset();
    bist_active <= 1'b1;
    bist_clear  <= 1'b1;
    step();
    bist_clear <= 1'b0;
    step();
    for (int board = 0; board < 2; board++) begin
      element(0, 1, 4'b0010, board);   // up w0
      element(0, 2, 4'b1100, board);   // up r0 w1
      element(0, 2, 4'b1001, board);   // up r1 w0
      element(1, 2, 4'b1100, board);   // down r0 w1
      element(1, 2, 4'b1001, board);   // down r1 w0
      element(1, 1, 4'b0000, board);   // any r0
      if (bist_fail !== '0) begin
        $display("ERROR clean march fails: %b", bist_fail);
        errors++;
      end
    end

    // Stuck-at-1 bits in K1 and the query macro, where the last background holds 0.
    dut.u_buffers.buffers[1].u_buffer.macro.mem[77][5] = 1'b1;
    dut.u_query.u_query.macro.mem[3][61] = 1'b1;
    element(0, 1, 4'b0000, 1);
    if (bist_fail !== 7'b1000010) begin
      $display("ERROR stuck bits give fail %b, expected 1000010", bist_fail);
      errors++;
    end
    bist_clear <= 1'b1;
    step();
    bist_clear <= 1'b0;
    repeat (3) step();
    if (bist_fail !== '0) begin
      $display("ERROR bist_clear leaves fail %b", bist_fail);
      errors++;
    end

    // Core reset after a finished element, with done high
    rst_n <= 1'b0;
    repeat (4) step();
    rst_n <= 1'b1;
    quiet_after_reset();
    if (bist_done !== 1'b0) begin
      $display("ERROR bist_done %b after a core reset", bist_done);
      errors++;
    end
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d errors", errors);
    $finish;
  end
endmodule
