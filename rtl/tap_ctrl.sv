// IEEE 1149.1 TAP controller with IDCODE, BIST_MAP and BIST_START data registers.
module tap_ctrl (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        core_rst_n,       // raw core reset, synchronized here
  output logic        cross_req,        // to the core, level
  output logic        cross_start,      // 1 start BIST, 0 fetch the map
  input  logic        cross_ack,        // from the core, level
  input  logic [31:0] cross_map         // {DONE, pass map}, stable while cross_ack is up
);

  localparam logic [31:0] IDCODE_VALUE = 32'h0A77_0001;

  localparam logic [3:0] IR_IDCODE     = 4'b0001;
  localparam logic [3:0] IR_BIST_MAP   = 4'b1000;
  localparam logic [3:0] IR_BIST_START = 4'b1001;

  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  logic [3:0] state;
  logic [3:0] next_state;

  // TAP STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
      ir       <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        ir <= ir_shift;
        default:          ;
      endcase
    end
  end

  // The remaining TCK-domain registers, tdo aside, reset synchronously in Test-Logic-Reset, which trst_n forces.
  logic tap_reset;

  assign tap_reset = (state == TEST_LOGIC_RESET);

  // CROSSING SYNCHRONIZERS
  logic core_running;
  logic ack_seen;

  sync_2ff core_reset_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  sync_2ff ack_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (cross_ack),
    .q     (ack_seen)
  );

  // MAP SNAPSHOT
  // A request is raised in the Update state itself, so a snapshot fetched at Update-IR is ready
  // for a Capture-DR reached through Run-Test/Idle.
  logic        start_pending;
  logic        fetch_pending;
  logic        snapshot_valid;           // a fetch completed since the instruction was loaded
  logic [31:0] snapshot;
  logic [32:0] dr_shift;
  logic        want_start;
  logic        want_fetch;
  logic        raise;
  logic        fetch_done;

  assign want_start = start_pending || ((state == UPDATE_DR) && (ir == IR_BIST_START) && dr_shift[0]);
  assign want_fetch = fetch_pending || ((state == UPDATE_IR) && (ir_shift == IR_BIST_MAP)) ||
                      ((state == UPDATE_DR) && (ir == IR_BIST_MAP));
  assign raise      = core_running && !cross_req && !ack_seen && (want_start || want_fetch);
  assign fetch_done = core_running && cross_req && !cross_start && ack_seen;

  always_ff @(posedge tck) begin
    if (tap_reset) begin
      cross_req      <= 1'b0;
      start_pending  <= 1'b0;
      fetch_pending  <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      start_pending <= core_running && want_start && !raise;
      fetch_pending <= want_fetch && !(raise && !want_start);

      if (raise) begin
        cross_req   <= 1'b1;
        cross_start <= want_start;
      end else if (!core_running || ack_seen) begin
        cross_req <= 1'b0;
      end

      if (!core_running || state == UPDATE_IR) begin
        snapshot_valid <= 1'b0;
      end else if (fetch_done) begin
        snapshot_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge tck) begin
    if (fetch_done) begin
      snapshot <= cross_map;
    end
  end

  // DATA REGISTERS
  // A map without a completed fetch reads as ERR with DONE and the map cleared, never as a pass.
  logic [32:0] map_capture;

  always_comb begin
    if (!core_running) begin
      map_capture = {1'b1, 32'h0};
    end else if (fetch_done) begin
      map_capture = {1'b0, cross_map};
    end else if (snapshot_valid) begin
      map_capture = {1'b0, snapshot};
    end else begin
      map_capture = {1'b1, 32'h0};
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:   dr_shift <= {1'b0, IDCODE_VALUE};
        IR_BIST_MAP: dr_shift <= map_capture;
        default:     dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:   dr_shift <= {1'b0, tdi, dr_shift[31:1]};
        IR_BIST_MAP: dr_shift <= {tdi, dr_shift[32:1]};
        default:     dr_shift <= {32'h0, tdi};
      endcase
    end
  end

  // TDO
  // trst_n clears tdo directly, since tck may stand still while the TAP is held in reset.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      case (state)
        SHIFT_IR: tdo <= ir_shift[0];
        SHIFT_DR: tdo <= dr_shift[0];
        default:  tdo <= 1'b0;
      endcase
    end
  end

endmodule
