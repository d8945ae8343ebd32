// March C- memory BIST controller broadcasting elements over the registered BIST bus.
module bist_ctrl #(
  parameter int DONE_COUNT  = 6,       // units reporting done: partitions and top shapes
  parameter int DONE_MARGIN = 16       // cycles to ignore done after a start
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  output logic                  bist_active,
  output logic                  bist_start,
  output logic                  bist_down,
  output logic [1:0]            bist_count,
  output logic [3:0]            bist_ops,
  output logic                  bist_checker,
  output logic                  bist_clear,
  input  logic [DONE_COUNT-1:0] unit_done,
  input  logic [30:0]           macro_fail,
  output logic                  running,
  output logic                  done,
  output logic [30:0]           map          // 1 = macro passed, 0 until done
);

  localparam int ELEMENTS = 6;
  localparam int SETTLE_CYCLES = 4;
  localparam int WAIT_WIDTH = $clog2(DONE_MARGIN + SETTLE_CYCLES + 1);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] LAUNCH = 2'd1;
  localparam logic [1:0] WAIT   = 2'd2;
  localparam logic [1:0] SETTLE = 2'd3;

  logic [1:0] state;
  logic [2:0] element;
  logic       background;
  logic [WAIT_WIDTH-1:0] wait_count;

  // MARCH C- ELEMENTS
  logic       element_down;
  logic [1:0] element_count;
  logic [3:0] element_ops;

  always_comb begin
    case (element)
      3'd0: {element_down, element_count, element_ops} = {1'b0, 2'd1, 4'b0010};
      3'd1: {element_down, element_count, element_ops} = {1'b0, 2'd2, 4'b1100};
      3'd2: {element_down, element_count, element_ops} = {1'b0, 2'd2, 4'b1001};
      3'd3: {element_down, element_count, element_ops} = {1'b1, 2'd2, 4'b1100};
      3'd4: {element_down, element_count, element_ops} = {1'b1, 2'd2, 4'b1001};
      default: {element_down, element_count, element_ops} = {1'b0, 2'd1, 4'b0000};
    endcase
  end

  wire last_element = (element == 3'(ELEMENTS - 1)) && background;

  // The running status is the macro select itself, so that synthesis keeps one register
  // under the name the constraints hold.
  assign running = bist_active;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      bist_active <= 1'b0;
      bist_start  <= 1'b0;
      bist_clear  <= 1'b0;
      done        <= 1'b0;
      map         <= '0;
    end else begin
      bist_start <= 1'b0;
      bist_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state       <= LAUNCH;
            element     <= '0;
            background  <= 1'b0;
            bist_active <= 1'b1;
            bist_clear  <= 1'b1;
            done        <= 1'b0;
            map         <= '0;
          end
        end

        LAUNCH: begin
          state        <= WAIT;
          bist_start   <= 1'b1;
          bist_down    <= element_down;
          bist_count   <= element_count;
          bist_ops     <= element_ops;
          bist_checker <= background;
          wait_count   <= WAIT_WIDTH'(DONE_MARGIN);
        end

        WAIT: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 1'b1;
          end else if (&unit_done) begin
            if (last_element) begin
              state      <= SETTLE;
              wait_count <= WAIT_WIDTH'(SETTLE_CYCLES);
            end else begin
              state <= LAUNCH;
              if (element == 3'(ELEMENTS - 1)) begin
                element    <= '0;
                background <= 1'b1;
              end else begin
                element <= element + 1'b1;
              end
            end
          end
        end

        SETTLE: begin
          if (wait_count != '0) begin
            wait_count <= wait_count - 1'b1;
          end else begin
            state       <= IDLE;
            bist_active <= 1'b0;
            done        <= 1'b1;
            map         <= ~macro_fail;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
