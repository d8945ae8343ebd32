`timescale 1ns/1ps

module ahb_master_model (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  int  errors = 0;
  int  transfers = 0;
  bit  bus_data_phase = 1'b0;
  bit  error_first_cycle = 1'b0;
  bit  reset_seen = 1'b0;

  initial begin
    hsel = 1'b0;
    haddr = 32'd0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hwdata = 32'd0;
  end

  // RESPONSE RULES
  always @(posedge hclk) begin
    if (!hresetn) begin
      bus_data_phase <= 1'b0;
      error_first_cycle <= 1'b0;
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      if (!bus_data_phase && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        $display("AHB ERROR %t: no transfer, but hreadyout %b hresp %b", $realtime, hreadyout, hresp);
        errors++;
      end
      if (bus_data_phase && hreadyout === 1'b1 && hresp === 1'b1 && !error_first_cycle) begin
        $display("AHB ERROR %t: one-cycle ERROR response", $realtime);
        errors++;
      end
      if (error_first_cycle && !(hreadyout === 1'b1 && hresp === 1'b1)) begin
        $display("AHB ERROR %t: ERROR response not completed", $realtime);
        errors++;
      end
      error_first_cycle <= bus_data_phase && hreadyout === 1'b0 && hresp === 1'b1;
      if (hreadyout === 1'b1)
        bus_data_phase <= hsel && htrans[1];
    end
  end

  // ONE TRANSFER
  // Outputs change on the falling edge of hclk, so the slave never races them, and the
  // response is taken on the rising edge.
  task automatic transfer(input bit write, input logic [31:0] address, input logic [31:0] write_data,
                          input logic [2:0] size, output logic [31:0] read_data, output bit error,
                          output bit aborted);
    aborted = 1'b0;
    error = 1'b0;
    read_data = 32'hx;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    if (!hresetn) begin
      aborted = 1'b1;
      @(negedge hclk);
      hsel = 1'b0;
      htrans = IDLE;
      return;
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE;
    hwdata = write_data;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        break;
      end
      if (hreadyout === 1'b1) begin
        error = (hresp !== 1'b0);
        read_data = hrdata;
        if (hresp === 1'bx) begin
          $display("AHB ERROR %t: unknown response", $realtime);
          errors++;
        end
        break;
      end
    end
    transfers++;
  endtask

  task automatic write(input logic [31:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit          aborted;
    transfer(1'b1, address, data, 3'b010, unused, error, aborted);
    if (aborted)
      error = 1'b1;
  endtask

  task automatic read(input logic [31:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    transfer(1'b0, address, 32'd0, 3'b010, data, error, aborted);
    if (aborted)
      error = 1'b1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

endmodule
