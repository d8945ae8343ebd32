// 64 x 64 register file with one read and one write port, memory BIST access and comparator.
module sram_64x64_1r1w (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,           // valid the cycle after a read
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic        bist_pol,
  input  logic        bist_checker,
  input  logic        bist_clear,
  output logic        bist_fail        // sticky until bist_clear
);

  localparam logic [63:0] ODD_BITS = {32{2'b10}};

  // BIST PATTERN
  logic [63:0] bist_word;
  assign bist_word = {64{bist_pol}} ^ ({64{bist_checker}} & (bist_addr[0] ? ~ODD_BITS : ODD_BITS));

  // MACRO ACCESS
  logic        enable;
  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;

  assign enable      = ~scan_en & ~test_mode;
  assign macro_ren   = (bist_active ? bist_ce & ~bist_we : ren) & enable;
  assign macro_raddr = bist_active ? bist_addr : raddr;
  assign macro_wen   = (bist_active ? bist_ce & bist_we : wen) & enable;
  assign macro_waddr = bist_active ? bist_addr : waddr;
  assign macro_wdata = bist_active ? bist_word : wdata;

  fakeregfile_64x64 macro (
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata)
  );

  // READ COMPARE
  logic        compare_pending;
  logic        compare_pol;
  logic        compare_checker;
  logic        compare_odd;
  logic [63:0] expected;

  always_ff @(posedge clk) begin
    compare_pending <= macro_ren & bist_active;
    if (bist_active) begin
      compare_pol     <= bist_pol;
      compare_checker <= bist_checker;
      compare_odd     <= bist_addr[0];
    end
  end

  assign expected = {64{compare_pol}} ^ ({64{compare_checker}} & (compare_odd ? ~ODD_BITS : ODD_BITS));

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_pending && (rdata != expected)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
