// Core-domain control registers serving the AHB and TAP crossings.
module core_regs (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        ahb_req,          // from ahb_slave
  input  logic        ahb_write,
  input  logic [9:0]  ahb_addr,
  input  logic [31:0] ahb_wdata,
  output logic        ahb_ack,
  output logic [31:0] ahb_rdata,
  output logic        ahb_error,
  input  logic        tap_req,          // from tap_ctrl
  input  logic        tap_start,        // 1 start BIST, 0 fetch the map
  output logic        tap_ack,
  output logic [31:0] tap_map,          // {DONE, pass map}
  output logic [47:0] kv_base,
  input  logic        desc_error_event,
  input  logic        read_error_event,
  input  logic        busy,
  output logic        bist_start,
  output logic        query_hold,       // query port closed for a BIST start or run
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [30:0] bist_map,
  output logic        tbl_req,
  output logic        tbl_we,
  output logic [8:0]  tbl_index,
  output logic [31:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [31:0] tbl_rdata,
  input  logic        tbl_error
);

  localparam logic [31:0] ID_VALUE = 32'h4D41_0100;

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_STATUS      = 10'h001;
  localparam logic [9:0] ADDR_KV_BASE_LO  = 10'h002;
  localparam logic [9:0] ADDR_KV_BASE_HI  = 10'h003;
  localparam logic [9:0] ADDR_BIST_CTRL   = 10'h004;
  localparam logic [9:0] ADDR_BIST_STATUS = 10'h005;
  localparam logic [9:0] ADDR_BIST_MAP    = 10'h006;

  // REQUEST SYNCHRONIZERS
  // Left without reset so a request held over a core reset is still seen as up when the reset ends.
  logic ahb_req_seen;
  logic tap_req_seen;

  sync_2ff ahb_req_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (ahb_req),
    .q     (ahb_req_seen)
  );

  sync_2ff tap_req_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (tap_req),
    .q     (tap_req_seen)
  );

  // REQUEST DETECTORS
  // Both detectors reset to the handled state. A request still up after a core reset was issued
  // before it and is never carried out.
  logic ahb_handled;
  logic ahb_dropped;                     // request fell while the table access ran
  logic tap_handled;
  logic ahb_new;
  logic tap_new;

  assign ahb_new = ahb_req_seen & ~ahb_handled & ~tbl_req;
  assign tap_new = tap_req_seen & ~tap_handled;

  // ACCESS DECODE
  logic        desc_error;
  logic        read_error;
  logic [31:0] map_value;
  logic        table_access;
  logic        register_hit;
  logic [31:0] register_value;
  logic        start_write;
  logic        start_seen;
  logic        start_ahb;                // AHB-Lite start waiting for its decision
  logic        start_tap;                // TAP start waiting for its decision
  logic        start_waiting;
  logic        start_refused;
  logic        start_granted;
  logic        table_blocked;

  assign map_value    = bist_done ? {1'b0, bist_map} : 32'h0;
  assign table_access = ahb_addr[9];
  assign start_write  = ahb_write & (ahb_addr == ADDR_BIST_CTRL) & ahb_wdata[0];
  assign table_blocked = bist_running | bist_start;

  always_comb begin
    register_hit   = 1'b1;
    register_value = 32'h0;
    case (ahb_addr)
      ADDR_ID:          register_value = ID_VALUE;
      ADDR_STATUS:      register_value = {23'h0, busy, 6'h0, read_error, desc_error};
      ADDR_KV_BASE_LO:  register_value = {kv_base[31:6], 6'h0};
      ADDR_KV_BASE_HI:  register_value = {16'h0, kv_base[47:32]};
      ADDR_BIST_CTRL:   register_value = 32'h0;
      ADDR_BIST_STATUS: register_value = {30'h0, bist_running, bist_done};
      ADDR_BIST_MAP:    register_value = map_value;
      default:          register_hit   = 1'b0;
    endcase
  end

  // AHB REQUEST
  // The crossing payload is sampled only in the cycle the request is first seen. The table access
  // then works from the core's own copy.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ahb_handled <= 1'b1;
      ahb_dropped <= 1'b0;
      ahb_ack     <= 1'b0;
      tbl_req     <= 1'b0;
    end else begin
      if (!ahb_req_seen) begin
        ahb_handled <= 1'b0;
        ahb_ack     <= 1'b0;
        if (tbl_req) begin
          ahb_dropped <= 1'b1;
        end
      end

      if (ahb_new) begin
        ahb_handled <= 1'b1;
        ahb_dropped <= 1'b0;
        if (table_access && !table_blocked) begin
          tbl_req <= 1'b1;
        end else if (!start_write) begin
          ahb_ack <= 1'b1;
        end
      end

      if (start_ahb) begin
        ahb_ack <= ahb_req_seen;
      end

      if (tbl_req && tbl_ack) begin
        tbl_req <= 1'b0;
        ahb_ack <= ahb_req_seen & ~ahb_dropped;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (ahb_new) begin
      tbl_we    <= ahb_write;
      tbl_index <= ahb_addr[8:0];
      tbl_wdata <= ahb_wdata;
      ahb_rdata <= register_value;
      if (table_access) begin
        ahb_error <= table_blocked;
      end else begin
        ahb_error <= !register_hit;
      end
    end else if (start_ahb) begin
      ahb_error <= start_refused;
    end else if (tbl_req && tbl_ack) begin
      ahb_rdata <= tbl_rdata;
      ahb_error <= tbl_error;
    end
  end

  // TAP REQUEST
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tap_handled <= 1'b1;
      tap_ack     <= 1'b0;
    end else if (!tap_req_seen) begin
      tap_handled <= 1'b0;
      tap_ack     <= 1'b0;
    end else if (tap_new) begin
      tap_handled <= 1'b1;
      tap_ack     <= !tap_start;
    end else if (start_tap) begin
      tap_ack <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (tap_new) begin
      tap_map <= {bist_done, map_value[30:0]};
    end
  end

  // BIST START
  // A start is decided in the cycle after it is seen, and the query port is closed from the edge
  // that sees it. A descriptor taken at that edge or before is in flight at the decision and the
  // start is refused; none is taken after it until DONE.
  assign start_seen    = (ahb_new & start_write) | (tap_new & tap_start);
  assign start_waiting = start_ahb | start_tap;
  assign start_refused = busy | table_blocked;
  assign start_granted = start_waiting & ~start_refused;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_ahb  <= 1'b0;
      start_tap  <= 1'b0;
      bist_start <= 1'b0;
      query_hold <= 1'b0;
    end else begin
      start_ahb  <= ahb_new & start_write;
      start_tap  <= tap_new & tap_start;
      bist_start <= start_granted;
      query_hold <= start_seen | start_granted | table_blocked;
    end
  end

  // KV BASE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      kv_base <= '0;
    end else if (ahb_new && ahb_write) begin
      if (ahb_addr == ADDR_KV_BASE_LO) begin
        kv_base[31:6] <= ahb_wdata[31:6];
      end
      if (ahb_addr == ADDR_KV_BASE_HI) begin
        kv_base[47:32] <= ahb_wdata[15:0];
      end
    end
  end

  // STICKY ERRORS
  logic clear_write;

  assign clear_write = ahb_new & ahb_write & (ahb_addr == ADDR_STATUS);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      desc_error <= 1'b0;
      read_error <= 1'b0;
    end else begin
      desc_error <= desc_error_event | (desc_error & ~(clear_write & ahb_wdata[0]));
      read_error <= read_error_event | (read_error & ~(clear_write & ahb_wdata[1]));
    end
  end

endmodule
