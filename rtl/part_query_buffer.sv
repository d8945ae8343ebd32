// Query rows of the four query slots, written in cycles the score leaves free.
module part_query_buffer (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        qry_valid,
  input  logic [1:0]  qry_slot,
  input  logic [4:0]  qry_addr,
  input  logic [63:0] qry_data,
  input  logic        query_read,
  input  logic [6:0]  query_addr,
  output logic [63:0] query_data,
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic        bist_pol,
  input  logic        bist_checker,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // BEAT REGISTER
  // Beats come at most every second cycle and the score reads at most every
  // second cycle, so a held beat is written before the next one lands.
  logic        beat_pending;
  logic [6:0]  beat_addr;
  logic [63:0] beat_data;
  logic        beat_clk;
  logic        beat_write;

  clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (qry_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_addr <= {qry_slot, qry_addr};
    beat_data <= qry_data;
  end

  assign beat_write = beat_pending && !query_read;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      beat_pending <= 1'b0;
    else if (qry_valid)
      beat_pending <= 1'b1;
    else if (beat_write)
      beat_pending <= 1'b0;
  end

  // QUERY MACRO
  sram_128x64 u_query (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .ce           (query_read || beat_write),
    .we           (beat_write),
    .addr         (beat_write ? beat_addr : query_addr),
    .wdata        (beat_data),
    .rdata        (query_data),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pol     (bist_pol),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

endmodule
