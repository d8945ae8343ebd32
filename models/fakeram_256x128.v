// Behavioural model of the fakeram_256x128 macro for simulation.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [127:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [127:0] mem [0:255];
  reg [127:0] stuck_mask = {128{1'b0}};
  reg [127:0] stuck_value = {128{1'b0}};

  // Reads return the old word on a write cycle and X when the macro is idle.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= (mem[addr_in] & ~stuck_mask) | stuck_value;
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

  // STUCK BITS
  // The bench names faulty bits in macro_fault_pkg, and reads return them stuck.
  // Synthesis reads the model without this hook, since Yosys takes neither strings nor package variables.
  // pragma translate_off
  integer stuck_bit;
  string  instance_path;

  always @(macro_fault_pkg::fault_version) begin
    stuck_mask = {128{1'b0}};
    stuck_value = {128{1'b0}};
    instance_path = $sformatf("%m");
    for (int slot = 0; slot < macro_fault_pkg::FAULT_SLOTS; slot++) begin
      stuck_bit = macro_fault_pkg::claim(slot, instance_path, 128);
      if (stuck_bit >= 0) begin
        stuck_mask[stuck_bit] = 1'b1;
        stuck_value[stuck_bit] = macro_fault_pkg::fault_value(slot);
      end
    end
  end
  // pragma translate_on

endmodule
