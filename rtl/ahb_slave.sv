// AHB-Lite slave forwarding each register access to the core domain by request and acknowledge.
module ahb_slave (
  input  logic        fabric_clk,
  input  logic        ahb_hresetn,
  input  logic        core_rst_n,       // raw core reset, synchronized here
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        cross_req,        // to the core, level
  output logic        cross_write,      // held while cross_req is up
  output logic [9:0]  cross_addr,       // word address haddr[11:2]
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,        // from the core, level
  input  logic [31:0] cross_rdata,      // stable while cross_ack is up
  input  logic        cross_error
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  localparam logic [2:0] IDLE         = 3'd0;
  localparam logic [2:0] DATA         = 3'd1;
  localparam logic [2:0] WAIT         = 3'd2;
  localparam logic [2:0] ERROR_FIRST  = 3'd3;
  localparam logic [2:0] ERROR_SECOND = 3'd4;

  logic [2:0] state;

  // CROSSING SYNCHRONIZERS
  // Neither synchronizer is cleared by ahb_hresetn, so a handshake cut by a bus reset still runs
  // to its end before the next request is raised.
  logic core_running;
  logic ack_seen;

  sync_2ff core_reset_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  sync_2ff ack_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (cross_ack),
    .q     (ack_seen)
  );

  // TRANSFER DECODE
  logic transfer;
  logic transfer_valid;

  assign transfer       = ahb_hsel & ahb_hready & ahb_hreadyout &
                          ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ));
  assign transfer_valid = (ahb_hsize == 3'b010) & (ahb_haddr[31:12] == 20'h0) & (ahb_haddr[1:0] == 2'b00) & core_running;

  assign ahb_hreadyout = (state == IDLE) || (state == ERROR_SECOND);
  assign ahb_hresp     = (state == ERROR_FIRST) || (state == ERROR_SECOND);

  // STATE
  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      state     <= IDLE;
      cross_req <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          if (transfer) begin
            state <= transfer_valid ? DATA : ERROR_FIRST;
          end else begin
            state <= IDLE;
          end
        end

        DATA: begin
          if (!core_running) begin
            state <= ERROR_FIRST;
          end else begin
            state     <= WAIT;
            cross_req <= !ack_seen;
          end
        end

        WAIT: begin
          if (!core_running) begin
            state     <= ERROR_FIRST;
            cross_req <= 1'b0;
          end else if (!cross_req) begin
            cross_req <= !ack_seen;
          end else if (ack_seen) begin
            state     <= cross_error ? ERROR_FIRST : IDLE;
            cross_req <= 1'b0;
          end
        end

        ERROR_FIRST: state <= ERROR_SECOND;

        default: state <= IDLE;
      endcase
    end
  end

  // REQUEST PAYLOAD
  logic payload_clk;
  logic payload_load;

  assign payload_load = (transfer && transfer_valid) || (state == DATA);

  clock_gate payload_gate (
    .clk         (fabric_clk),
    .enable      (payload_load),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (state == DATA) begin
      cross_wdata <= ahb_hwdata;
    end else begin
      cross_write <= ahb_hwrite;
      cross_addr  <= ahb_haddr[11:2];
    end
  end

  // READ DATA
  logic read_clk;
  logic read_load;

  assign read_load = (state == WAIT) && cross_req && ack_seen;

  clock_gate read_gate (
    .clk         (fabric_clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ahb_hrdata <= cross_rdata;
  end

endmodule
