// 256 x 32 single-port SRAM with memory BIST access and comparator.
module sram_256x32 (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [31:0]    wdata,
  output logic [31:0]    rdata,          // valid the cycle after a read
  input  logic           bist_active,
  input  logic           bist_ce,
  input  logic           bist_we,
  input  logic [7:0]     bist_addr,
  input  logic           bist_pol,
  input  logic           bist_checker,
  input  logic           bist_clear,
  output logic           bist_fail       // sticky until bist_clear
);

  localparam logic [31:0] ODD_BITS = {16{2'b10}};

  // BIST PATTERN
  logic [31:0] bist_word;
  assign bist_word = {32{bist_pol}} ^ ({32{bist_checker}} & (bist_addr[0] ? ~ODD_BITS : ODD_BITS));

  // MACRO ACCESS
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;

  assign macro_ce    = (bist_active ? bist_ce : ce) & ~scan_en & ~test_mode;
  assign macro_we    = bist_active ? bist_we : we;
  assign macro_addr  = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? bist_word : wdata;

  fakeram7_256x32 macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // READ COMPARE
  logic        compare_pending;
  logic        compare_pol;
  logic        compare_checker;
  logic        compare_odd;
  logic [31:0] expected;

  always_ff @(posedge clk) begin
    compare_pending <= bist_active & bist_ce & ~bist_we & ~scan_en & ~test_mode;
    if (bist_active) begin
      compare_pol     <= bist_pol;
      compare_checker <= bist_checker;
      compare_odd     <= bist_addr[0];
    end
  end

  assign expected = {32{compare_pol}} ^ ({32{compare_checker}} & (compare_odd ? ~ODD_BITS : ODD_BITS));

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_pending && (rdata != expected)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
