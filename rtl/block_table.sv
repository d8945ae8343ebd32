// Block table of 512 page numbers in two 256x32 macros, shared by fetch lookups and register accesses.
module block_table (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // fetch lookups, served at once
  input  logic        lookup_valid,
  input  logic [8:0]  lookup_index,
  output logic        lookup_done,
  output logic [31:0] lookup_page,

  // register accesses, served in free cycles
  input  logic        tbl_req,
  input  logic        tbl_we,
  input  logic [8:0]  tbl_index,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [31:0] tbl_rdata,
  output logic        tbl_error,

  // memory BIST
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pol,
  input  logic        bist_checker,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail          // [0] entries 0 to 255, [1] entries 256 to 511
);

  logic        request_armed;            // tbl_req was seen low since the last request
  logic        pending;
  logic        pending_we;
  logic [8:0]  pending_index;
  logic [31:0] pending_wdata;
  logic        table_access;
  logic        table_refused;

  logic        access_ce;
  logic        access_we;
  logic        access_bank;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [1:0]  bank_ce;
  logic [31:0] bank_rdata [2];

  logic        read_lookup;
  logic        read_table;
  logic        read_bank;

  // REQUEST CAPTURE
  // The request is taken once and then ignored until it falls, so a request held past its
  // acknowledge is never served twice.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_armed <= 1'b0;
      pending       <= 1'b0;
    end else begin
      if (!tbl_req)
        request_armed <= 1'b1;
      else if (request_armed)
        request_armed <= 1'b0;
      if (tbl_req && request_armed)
        pending <= 1'b1;
      else if (table_access || table_refused)
        pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (tbl_req && request_armed) begin
      pending_we    <= tbl_we;
      pending_index <= tbl_index;
      pending_wdata <= tbl_wdata;
    end
  end

  // PORT ARBITRATION
  assign table_refused = pending & bist_active;
  assign table_access  = pending & ~bist_active & ~lookup_valid;

  assign access_ce    = lookup_valid | table_access;
  assign access_we    = ~lookup_valid & pending_we;
  assign access_bank  = lookup_valid ? lookup_index[8] : pending_index[8];
  assign access_addr  = lookup_valid ? lookup_index[7:0] : pending_index[7:0];
  assign access_wdata = pending_wdata;
  assign bank_ce      = {access_ce & access_bank, access_ce & ~access_bank};

  // MACROS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_256x32 u_sram (
      .clk          (core_clk),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .ce           (bank_ce[b]),
      .we           (access_we),
      .addr         (access_addr),
      .wdata        (access_wdata),
      .rdata        (bank_rdata[b]),
      .bist_active  (bist_active),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_pol     (bist_pol),
      .bist_checker (bist_checker),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[b])
    );
  end

  // READ RETURN
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_lookup <= 1'b0;
      read_table  <= 1'b0;
      lookup_done <= 1'b0;
      tbl_ack     <= 1'b0;
    end else begin
      read_lookup <= lookup_valid;
      read_table  <= table_access;
      lookup_done <= read_lookup;
      tbl_ack     <= read_table | table_refused;
    end
  end

  always_ff @(posedge core_clk) begin
    read_bank <= access_bank;
    if (read_lookup)
      lookup_page <= bank_rdata[read_bank];
    if (read_table)
      tbl_rdata <= bank_rdata[read_bank];
    if (read_table || table_refused)
      tbl_error <= table_refused;
  end

endmodule
