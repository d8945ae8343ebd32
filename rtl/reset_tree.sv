// Registered core reset distribution to the top units and the partitions.
module reset_tree (
  input  logic       core_clk,
  input  logic       sync_rst_n,
  output logic       top_rst_n,
  output logic [3:0] part_rst_n,
  output logic       ports_on     // every partition has left reset
);

  logic trunk_rst_n;

  // TREE STAGES
  always_ff @(posedge core_clk) begin
    trunk_rst_n <= sync_rst_n;
    top_rst_n   <= trunk_rst_n;
  end

  // PARTITION BOUNDARY STAGE
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 4; p++)
      part_rst_n[p] <= top_rst_n;
  end

  // PORT ENABLE
  always_ff @(posedge core_clk) begin
    ports_on <= &part_rst_n;
  end

endmodule
