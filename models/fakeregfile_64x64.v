// Behavioural model of the fakeregfile_64x64 macro for simulation.
module fakeregfile_64x64 (
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:63];
  reg [63:0] stuck_mask = {64{1'b0}};
  reg [63:0] stuck_value = {64{1'b0}};

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Reads of a word written in the same cycle return the old word, and X when the port is idle.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= (mem[raddr_in] & ~stuck_mask) | stuck_value;
    else
      rdata_out <= {64{1'bx}};
  end

  // STUCK BITS
  // The bench names faulty bits in macro_fault_pkg, and reads return them stuck.
  // Synthesis reads the model without this hook, since Yosys takes neither strings nor package variables.
  // pragma translate_off
  integer stuck_bit;
  string  instance_path;

  always @(macro_fault_pkg::fault_version) begin
    stuck_mask = {64{1'b0}};
    stuck_value = {64{1'b0}};
    instance_path = $sformatf("%m");
    for (int slot = 0; slot < macro_fault_pkg::FAULT_SLOTS; slot++) begin
      stuck_bit = macro_fault_pkg::claim(slot, instance_path, 64);
      if (stuck_bit >= 0) begin
        stuck_mask[stuck_bit] = 1'b1;
        stuck_value[stuck_bit] = macro_fault_pkg::fault_value(slot);
      end
    end
  end
  // pragma translate_on

endmodule
