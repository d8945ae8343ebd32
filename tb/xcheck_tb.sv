`timescale 1ns/1ps

module xcheck_tb;

  // CLOCKS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic tck = 1'b0;

  always #0.5555 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #1.113 fabric_clk = ~fabric_clk;
  end

  initial begin
    #7.3;
    forever #20.0 tck = ~tck;
  end

  // DUT PORTS
  logic         core_rst_n = 1'b0;
  logic         query_valid = 1'b0;
  logic         query_ready;
  logic [255:0] query_data = '0;
  logic         result_valid;
  logic         result_ready = 1'b1;
  logic [255:0] result_data;
  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  logic [47:0]  axi_araddr;
  logic [1:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [511:0] axi_rdata = '0;
  logic [1:0]   axi_rid = 2'd0;
  logic [1:0]   axi_rresp = 2'd0;
  logic         axi_rlast = 1'b1;
  logic         ahb_hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = 32'd0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = 32'd0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         trst_n = 1'b0;
  logic         tdo;
  logic [15:0]  scan_out;

  attn_slice dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .query_valid   (query_valid),
    .query_ready   (query_ready),
    .query_data    (query_data),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arcache   (axi_arcache),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rid       (axi_rid),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .fabric_clk    (fabric_clk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_hready    (ahb_hreadyout),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // CHECKS
  int errors = 0;

  task automatic check_known(input string when, input bit core_side, input bit fabric_side, input bit tap_side);
    if (core_side && (((^{query_ready, result_valid, axi_arvalid, axi_rready}) === 1'bx) ||
                      ((^{axi_arid, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot}) === 1'bx))) begin
      $display("XCHECK ERROR %t %s: core outputs query_ready %b result_valid %b arvalid %b rready %b", $realtime,
               when, query_ready, result_valid, axi_arvalid, axi_rready);
      $display("  arid %b arlen %b arsize %b arburst %b arcache %b arprot %b", axi_arid, axi_arlen, axi_arsize,
               axi_arburst, axi_arcache, axi_arprot);
      errors++;
    end
    if (fabric_side && ((^{ahb_hreadyout, ahb_hresp}) === 1'bx)) begin
      $display("XCHECK ERROR %t %s: hreadyout %b hresp %b", $realtime, when, ahb_hreadyout, ahb_hresp);
      errors++;
    end
    if (tap_side && ((^tdo) === 1'bx)) begin
      $display("XCHECK ERROR %t %s: tdo %b", $realtime, when, tdo);
      errors++;
    end
    if ((^scan_out) === 1'bx) begin
      $display("XCHECK ERROR %t %s: scan_out %b", $realtime, when, scan_out);
      errors++;
    end
  endtask

  initial begin
    // core handshake outputs are gated by the raw reset
    #20;
    if (query_ready !== 1'b0 || result_valid !== 1'b0 || axi_arvalid !== 1'b0 || axi_rready !== 1'b0) begin
      $display("XCHECK ERROR: handshake outputs not low in core reset");
      errors++;
    end

    // release each domain at its minimum reset length
    @(negedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    @(posedge fabric_clk);
    #0.2;
    ahb_hresetn = 1'b1;
    #160;
    core_rst_n = 1'b1;
    repeat (300) @(posedge core_clk);
    check_known("after reset", 1'b1, 1'b1, 1'b1);

    // one AHB read of ID and a TAP instruction scan
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1) begin
      if ((^ahb_hreadyout) === 1'bx)
        break;
      @(posedge fabric_clk);
    end
    if (((^ahb_hrdata) === 1'bx) || ahb_hresp !== 1'b0) begin
      $display("XCHECK ERROR: ID read gave %h, hresp %b", ahb_hrdata, ahb_hresp);
      errors++;
    end
    repeat (4) begin
      @(negedge tck);
      tms = 1'b0;
    end
    repeat (10) @(posedge core_clk);
    check_known("after accesses", 1'b1, 1'b1, 1'b1);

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
