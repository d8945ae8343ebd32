// K and V ping-pong buffer sets, filled from the K/V lane in order.
module part_kv_buffers (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         kv_valid,
  input  logic [8:0]   kv_addr,
  input  logic [127:0] kv_data,
  input  logic         kv_err,
  output logic [1:0]   set_full,
  output logic [1:0]   set_error,
  input  logic         consume,
  input  logic         consume_set,
  input  logic         key_read,
  input  logic         key_set,
  input  logic [7:0]   key_addr,
  output logic [127:0] key_data,
  input  logic         value_read,
  input  logic         value_set,
  input  logic [7:0]   value_addr,
  output logic [127:0] value_data,
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_pol,
  input  logic         bist_checker,
  input  logic         bist_clear,
  output logic [3:0]   bist_fail      // K0, K1, V0, V1
);

  // LANE REGISTERS
  logic         lane_valid;
  logic [8:0]   lane_addr;
  logic [127:0] lane_data;
  logic         lane_err;
  logic         lane_clk;

  clock_gate u_lane_gate (
    .clk         (core_clk),
    .enable      (kv_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      lane_valid <= 1'b0;
    else
      lane_valid <= kv_valid;
  end

  always_ff @(posedge lane_clk) begin
    lane_addr <= kv_addr;
    lane_data <= kv_data;
    lane_err  <= kv_err;
  end

  // FILL STATE
  logic       fill_set;
  logic [8:0] fill_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fill_set   <= 1'b0;
      fill_count <= '0;
      set_full   <= '0;
      set_error  <= '0;
    end else begin
      if (consume) begin
        set_full[consume_set]  <= 1'b0;
        set_error[consume_set] <= 1'b0;
      end
      if (lane_valid) begin
        fill_count <= fill_count + 1'b1;
        if (lane_err)
          set_error[fill_set] <= 1'b1;
        if (fill_count == 9'd511) begin
          set_full[fill_set] <= 1'b1;
          fill_set           <= !fill_set;
        end
      end
    end
  end

  // BUFFER MACROS
  // Index 2*kind + set: K0, K1, V0, V1. A set is refilled after its credit,
  // which comes at the block's last K read, and its V half only after the K
  // half, by which time the V reads of the block before are long done.
  logic [127:0] rdata [4];
  logic         key_set_q;
  logic         value_set_q;

  always_ff @(posedge core_clk) begin
    if (key_read)
      key_set_q <= key_set;
    if (value_read)
      value_set_q <= value_set;
  end

  assign key_data   = key_set_q ? rdata[1] : rdata[0];
  assign value_data = value_set_q ? rdata[3] : rdata[2];

  for (genvar i = 0; i < 4; i++) begin : buffers
    localparam logic KIND = 1'(i / 2);
    localparam logic SET  = 1'(i % 2);

    logic       filling;
    logic       reading;
    logic [7:0] read_addr;

    assign filling   = lane_valid && lane_addr[8] == KIND && fill_set == SET;
    assign reading   = KIND ? (value_read && value_set == SET) : (key_read && key_set == SET);
    assign read_addr = KIND ? value_addr : key_addr;

    sram_256x128 u_buffer (
      .clk          (core_clk),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .ce           (filling || reading),
      .we           (filling),
      .addr         (filling ? lane_addr[7:0] : read_addr),
      .wdata        (lane_data),
      .rdata        (rdata[i]),
      .bist_active  (bist_active),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_pol     (bist_pol),
      .bist_checker (bist_checker),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[i])
    );

    // CHECKS
    // A macro is being refilled from its fill's first word until the set is
    // full, and no compute read may reach it in that time.
    assert property (@(posedge core_clk) !rst_n || !(reading && (filling
                                                     || fill_set == SET && (KIND ? fill_count[8] : fill_count != '0))))
      else $error("compute read of %s%0d after its refill started", KIND ? "V" : "K", SET);
  end

  // CHECKS
  assert property (@(posedge core_clk) !rst_n || !lane_valid || lane_addr[8] == fill_count[8])
    else $error("V word before the last K word of a fill");

endmodule
