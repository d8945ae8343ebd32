// Leading zero count as a balanced tree, for the FP normalizers.
module fp_leading_zeros #(
  parameter int WIDTH = 32,             // power of two
  localparam int BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] value,
  output logic [BITS:0]    count        // WIDTH when value is zero
);

  logic             valid  [BITS+1][WIDTH];
  logic [BITS-1:0]  partial[BITS+1][WIDTH];

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      valid[0][i]   = value[WIDTH-1-i];
      partial[0][i] = '0;
    end

    for (int level = 1; level <= BITS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i < (WIDTH >> level)) begin
          valid[level][i]   = valid[level-1][2*i] | valid[level-1][2*i+1];
          partial[level][i] = valid[level-1][2*i] ? partial[level-1][2*i]
                                                  : partial[level-1][2*i+1] | BITS'(1 << (level - 1));
        end else begin
          valid[level][i]   = 1'b0;
          partial[level][i] = '0;
        end
      end
    end

    count = valid[BITS][0] ? {1'b0, partial[BITS][0]} : (BITS+1)'(WIDTH);
  end

endmodule
