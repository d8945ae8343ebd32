// Reset synchronizer with asynchronous assertion and two-stage release.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan takes the reset straight from the pin so the tester controls it.
  assign rst_n = test_mode ? arst_n : stage[1];

endmodule
