// Carry-save reduction of partial product rows to a sum and a carry row.
module fp_carry_save #(
  parameter int ROWS  = 24,
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // REDUCTION SCHEDULE
  function automatic int next_count(input int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int level_count(input int count);
    int levels;
    levels = 0;
    while (count > 2) begin
      count = next_count(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // FULL ADDER LEVELS
  // Every level adds groups of three rows bitwise into a sum row and a
  // shifted majority row, and passes the one or two rows left over.
  logic [WIDTH-1:0] level [LEVELS+1][ROWS];

  always_comb begin
    int count;
    int groups;

    for (int i = 0; i < ROWS; i++) level[0][i] = rows[i];
    count = ROWS;

    for (int l = 0; l < LEVELS; l++) begin
      groups = count / 3;
      for (int i = 0; i < ROWS; i++) level[l+1][i] = '0;
      for (int g = 0; g < groups; g++) begin
        level[l+1][2*g]   = level[l][3*g] ^ level[l][3*g+1] ^ level[l][3*g+2];
        level[l+1][2*g+1] = ((level[l][3*g] & level[l][3*g+1]) | (level[l][3*g] & level[l][3*g+2])
                            | (level[l][3*g+1] & level[l][3*g+2])) << 1;
      end
      for (int r = 0; r < count % 3; r++) level[l+1][2*groups+r] = level[l][3*groups+r];
      count = next_count(count);
    end
  end

  assign sum   = level[LEVELS][0];
  assign carry = ROWS > 1 ? level[LEVELS][1] : '0;

endmodule
