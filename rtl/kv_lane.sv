// K/V lane along the south band with one register stage per partition pitch.
module kv_lane #(
  parameter int STAGES = 1
) (
  input  logic         core_clk,
  input  logic         rst_n,

  // staging side
  input  logic         stage_valid,
  input  logic [8:0]   stage_addr,
  input  logic [127:0] stage_data,
  input  logic         stage_err,
  output logic         stage_credit,

  // partition side
  output logic         kv_valid,
  output logic [8:0]   kv_addr,
  output logic [127:0] kv_data,
  output logic         kv_err,
  input  logic         kv_credit
);

  // WORDS OUT
  pipe_delay #(
    .WIDTH  (1),
    .STAGES (STAGES),
    .RESET  (1'b1)
  ) u_valid (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .d        (stage_valid),
    .q        (kv_valid)
  );

  pipe_delay #(
    .WIDTH  (138),
    .STAGES (STAGES)
  ) u_word (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .d        ({stage_err, stage_addr, stage_data}),
    .q        ({kv_err, kv_addr, kv_data})
  );

  // CREDITS BACK
  pipe_delay #(
    .WIDTH  (1),
    .STAGES (STAGES),
    .RESET  (1'b1)
  ) u_credit (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .d        (kv_credit),
    .q        (stage_credit)
  );

endmodule
