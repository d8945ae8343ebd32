// Memory BIST sequencers of the partition, one per macro shape.
module part_bist (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       bist_active,
  input  logic       bist_start,
  input  logic       bist_down,
  input  logic [1:0] bist_count,
  input  logic [3:0] bist_ops,
  input  logic       bist_checker,
  input  logic       bist_clear,
  output logic       bist_done,
  output logic [6:0] bist_fail,
  input  logic [6:0] macro_fail,    // K0, K1, V0, V1, ACC0, ACC1, QBUF
  output logic       mem_active,
  output logic       mem_clear,
  output logic       buffer_ce,     // 256x128 shape
  output logic       buffer_we,
  output logic [7:0] buffer_addr,
  output logic       buffer_pol,
  output logic       buffer_checker,
  output logic       acc_ce,        // 64x64 shape
  output logic       acc_we,
  output logic [5:0] acc_addr,
  output logic       acc_pol,
  output logic       acc_checker,
  output logic       query_ce,      // 128x64 shape
  output logic       query_we,
  output logic [6:0] query_addr,
  output logic       query_pol,
  output logic       query_checker
);

  // ELEMENT REGISTERS
  logic       element_start;
  logic       element_down;
  logic [1:0] element_count;
  logic [3:0] element_ops;
  logic       element_checker;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mem_active    <= 1'b0;
      mem_clear     <= 1'b0;
      element_start <= 1'b0;
    end else begin
      mem_active    <= bist_active;
      mem_clear     <= bist_clear;
      element_start <= bist_start;
    end
  end

  always_ff @(posedge core_clk) begin
    if (bist_start) begin
      element_down    <= bist_down;
      element_count   <= bist_count;
      element_ops     <= bist_ops;
      element_checker <= bist_checker;
    end
  end

  // SEQUENCERS
  logic [2:0] shape_done;

  bist_seq #(.ADDR_WIDTH(8), .DEPTH(256)) u_buffer_seq (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .start       (element_start),
    .down        (element_down),
    .count       (element_count),
    .ops         (element_ops),
    .checkerboard (element_checker),
    .mem_ce      (buffer_ce),
    .mem_we      (buffer_we),
    .mem_addr    (buffer_addr),
    .mem_pol     (buffer_pol),
    .mem_checker (buffer_checker),
    .done        (shape_done[0])
  );

  bist_seq #(.ADDR_WIDTH(6), .DEPTH(64)) u_acc_seq (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .start       (element_start),
    .down        (element_down),
    .count       (element_count),
    .ops         (element_ops),
    .checkerboard (element_checker),
    .mem_ce      (acc_ce),
    .mem_we      (acc_we),
    .mem_addr    (acc_addr),
    .mem_pol     (acc_pol),
    .mem_checker (acc_checker),
    .done        (shape_done[1])
  );

  bist_seq #(.ADDR_WIDTH(7), .DEPTH(128)) u_query_seq (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .start       (element_start),
    .down        (element_down),
    .count       (element_count),
    .ops         (element_ops),
    .checkerboard (element_checker),
    .mem_ce      (query_ce),
    .mem_we      (query_we),
    .mem_addr    (query_addr),
    .mem_pol     (query_pol),
    .mem_checker (query_checker),
    .done        (shape_done[2])
  );

  // RESULTS
  // Done drops in the cycle after the start pulse, before the sequencers
  // have seen the element, so the top never reads a stale done.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_done <= shape_done == 3'b111 && !bist_start && !element_start;
      bist_fail <= macro_fail;
    end
  end

endmodule
