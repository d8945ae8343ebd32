`timescale 1ns/1ps

module tap_master_model (
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state = TEST_LOGIC_RESET;
  int         errors = 0;
  bit         checking = 1'b0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic tap_state_t next_state(tap_state_t current, logic mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // STATE AND TDO RULE
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      if (checking && state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0) begin
        $display("TAP ERROR %t: tdo %b outside a shift state (%s)", $realtime, tdo, state.name());
        errors++;
      end
      state <= next_state(state, tms);
    end
  end

  // ONE TCK CYCLE
  // Inputs change on the falling edge, tdo is taken on the rising edge.
  task automatic clock(input logic mode, input logic data, output logic sample);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sample = tdo;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    repeat (cycles) clock(1'b0, 1'b0, unused);
  endtask

  task automatic reset_by_tms();
    logic unused;
    repeat (5) clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
  endtask

  // SCANS FROM RUN-TEST/IDLE
  task automatic shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic sample;
    data_out = 64'd0;
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], sample);
      data_out[i] = sample;
    end
  endtask

  task automatic scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic        unused;
    logic [63:0] data_out;
    if (state == TEST_LOGIC_RESET)
      clock(1'b0, 1'b0, unused);
    clock(1'b1, 1'b0, unused);
    clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    shift(4, {60'd0, instruction}, data_out);
    captured = data_out[3:0];
    clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
  endtask

  task automatic scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    if (state == TEST_LOGIC_RESET)
      clock(1'b0, 1'b0, unused);
    clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    shift(length, data_in, data_out);
    clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
  endtask

endmodule
