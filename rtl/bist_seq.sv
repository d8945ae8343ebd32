// Walks one broadcast march element over every macro of one shape.
module bist_seq #(
  parameter int ADDR_WIDTH = 8,
  parameter int DEPTH      = 1 << ADDR_WIDTH
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,        // one-cycle pulse
  input  logic                  down,         // address order: 0 up, 1 down
  input  logic [1:0]            count,        // operations per address, 1 or 2
  input  logic [3:0]            ops,          // op j in [2j+1:2j]: write flag, polarity
  input  logic                  checkerboard, // background: 0 solid, 1 checkerboard
  output logic                  mem_ce,
  output logic                  mem_we,
  output logic [ADDR_WIDTH-1:0] mem_addr,
  output logic                  mem_pol,
  output logic                  mem_checker,
  output logic                  done          // held until the next start
);

  localparam logic [ADDR_WIDTH-1:0] LAST_ADDR = ADDR_WIDTH'(DEPTH - 1);

  // Done waits until the wrappers have compared the last read and set their fail flags.
  localparam int DRAIN_CYCLES = 3;

  // ELEMENT REGISTERS
  logic       element_down;
  logic       element_second;                  // two operations per address
  logic [3:0] element_ops;
  logic       running;
  logic       op_index;
  logic [1:0] drain;

  wire at_end    = element_down ? (mem_addr == '0) : (mem_addr == LAST_ADDR);
  wire last_op   = !element_second || op_index;
  wire next_op   = element_second && !op_index;
  wire [1:0] op  = next_op ? element_ops[3:2] : element_ops[1:0];

  always_ff @(posedge clk) begin
    if (start) begin
      element_down   <= down;
      element_second <= (count == 2'd2);
      element_ops    <= ops;
      mem_checker    <= checkerboard;
    end
  end

  // ADDRESS AND OPERATION WALK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running  <= 1'b0;
      mem_ce   <= 1'b0;
      mem_we   <= 1'b0;
      op_index <= 1'b0;
      drain    <= '0;
      done     <= 1'b0;
    end else if (start) begin
      running  <= 1'b1;
      mem_ce   <= 1'b1;
      mem_we   <= ops[1];
      mem_pol  <= ops[0];
      mem_addr <= down ? LAST_ADDR : '0;
      op_index <= 1'b0;
      drain    <= '0;
      done     <= 1'b0;
    end else if (running) begin
      if (last_op && at_end) begin
        running  <= 1'b0;
        mem_ce   <= 1'b0;
        mem_we   <= 1'b0;
        op_index <= 1'b0;
        drain    <= 2'(DRAIN_CYCLES);
      end else begin
        mem_we   <= op[1];
        mem_pol  <= op[0];
        op_index <= next_op;
        if (last_op) begin
          mem_addr <= element_down ? mem_addr - 1'b1 : mem_addr + 1'b1;
        end
      end
    end else if (drain != '0) begin
      drain <= drain - 1'b1;
      if (drain == 2'd1) begin
        done <= 1'b1;
      end
    end
  end

endmodule
