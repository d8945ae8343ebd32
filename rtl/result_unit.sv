// Returns finished rows as BF16 result beats in query arrival order.
module result_unit (
  input  logic         core_clk,
  input  logic         rst_n,

  // QUERY ORDER
  input  logic         order_valid,
  input  logic [1:0]   order_qslot,
  input  logic         order_error,

  // ROW STATUS
  input  logic         row_done_set,
  input  logic [1:0]   row_done_slot,
  input  logic         row_error_set,
  input  logic [1:0]   row_error_slot,

  // STORE READS
  output logic         read_request,
  output logic [7:0]   read_addr,
  input  logic         read_grant,
  input  logic [255:0] read_data,

  // RESULT PORT
  output logic         result_valid,
  input  logic         result_ready,
  output logic [255:0] result_data,

  output logic         qslot_free,
  output logic [1:0]   qslot_free_slot,
  output logic         busy
);

  // ORDER FIFO
  logic [1:0] order_slot [4];
  logic [3:0] order_bad;
  logic [1:0] order_write;
  logic [1:0] order_read;
  logic [2:0] order_count;
  logic       order_pop;
  logic [1:0] head_slot;
  logic       head_bad;

  // ROW STATUS
  logic [3:0] row_done;
  logic [3:0] row_error;

  // EMISSION
  logic       active;
  logic       nan_row;
  logic [2:0] beat;
  logic [1:0] requested;                  // store reads granted for this beat
  logic       return_valid;
  logic       return_half;
  logic [127:0] converted;
  logic       start;
  logic       beat_taken;

  // ORDER FIFO
  assign head_slot = order_slot[order_read];
  assign head_bad  = order_bad[order_read];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
    end else begin
      if (order_valid) begin
        order_write <= order_write + 2'd1;
      end
      if (order_pop) begin
        order_read <= order_read + 2'd1;
      end
      order_count <= order_count + {2'd0, order_valid} - {2'd0, order_pop};
    end
  end

  always_ff @(posedge core_clk) begin
    if (order_valid) begin
      order_slot[order_write] <= order_qslot;
      order_bad[order_write]  <= order_error;
    end
  end

  assign busy = order_count != 3'd0;

  // ROW STATUS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      row_done  <= '0;
      row_error <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (row_done_set && row_done_slot == 2'(s)) begin
          row_done[s] <= 1'b1;
        end else if (qslot_free && qslot_free_slot == 2'(s)) begin
          row_done[s] <= 1'b0;
        end
        if (row_error_set && row_error_slot == 2'(s)) begin
          row_error[s] <= 1'b1;
        end else if (qslot_free && qslot_free_slot == 2'(s)) begin
          row_error[s] <= 1'b0;
        end
      end
    end
  end

  // EMISSION CONTROL
  assign start      = !active && order_count != 3'd0 && (head_bad || row_done[head_slot]);
  assign beat_taken = result_valid && result_ready;
  assign order_pop  = beat_taken && beat == 3'd7;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      beat      <= '0;
      requested <= '0;
    end else if (start) begin
      active    <= 1'b1;
      beat      <= '0;
      requested <= '0;
    end else if (beat_taken) begin
      active    <= beat != 3'd7;
      beat      <= beat + 3'd1;
      requested <= '0;
    end else if (read_grant) begin
      requested <= requested + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      nan_row <= head_bad || row_error[head_slot];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      qslot_free <= 1'b0;
    end else begin
      qslot_free <= order_pop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      qslot_free_slot <= '0;
    end else if (order_pop) begin
      qslot_free_slot <= head_slot;
    end
  end

  // STORE READS
  // Word 2j holds dims 16j..16j+7 and word 2j+1 dims 16j+8..16j+15.
  assign read_request = active && !nan_row && !result_valid && requested != 2'd2;
  assign read_addr    = {2'b00, head_slot, beat, requested[0]};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= read_grant;
    end
  end

  always_ff @(posedge core_clk) begin
    return_half <= requested[0];
  end

  // A returning word is rounded on its way into the result beat.
  for (genvar i = 0; i < 8; i++) begin : g_convert
    fp32_to_bf16 u_convert (
      .a      (read_data[32*i+31:32*i]),
      .result (converted[16*i+15:16*i])
    );
  end

  // RESULT BEAT
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (beat_taken) begin
      result_valid <= 1'b0;
    end else if (active && nan_row && !result_valid) begin
      result_valid <= 1'b1;
    end else if (return_valid && return_half) begin
      result_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (active && nan_row && !result_valid) begin
      result_data <= {16{16'h7FC0}};
    end else if (return_valid && !return_half) begin
      result_data[127:0] <= converted;
    end else if (return_valid && return_half) begin
      result_data[255:128] <= converted;
    end
  end

  // CHECKS
  assert property (@(posedge core_clk) !rst_n || !(order_valid && order_count == 3'd4 && !order_pop))
    else $error("more than 4 queries in flight");

endmodule
