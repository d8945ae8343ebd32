// Registered bus along the north band with one tap per partition pitch.
module pipe_chain #(
  parameter int WIDTH = 1,
  parameter int TAPS  = 4
) (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  valid_in,
  input  logic [WIDTH-1:0]      data_in,
  output logic [TAPS-1:0]       valid_out,
  output logic [TAPS*WIDTH-1:0] data_out
);

  logic [TAPS-1:0]  stage_valid;
  logic [WIDTH-1:0] stage_data [TAPS];

  // VALID STAGES
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[TAPS-2:0], valid_in};
  end

  // PAYLOAD STAGES
  always_ff @(posedge core_clk) begin
    stage_data[0] <= data_in;
    for (int i = 1; i < TAPS; i++)
      stage_data[i] <= stage_data[i-1];
  end

  assign valid_out = stage_valid;

  always_comb begin
    for (int i = 0; i < TAPS; i++)
      data_out[i*WIDTH +: WIDTH] = stage_data[i];
  end

endmodule
