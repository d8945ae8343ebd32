// Query port intake: descriptor check, query slot allocation and row hand-off.
module query_intake
  import attn_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  // query port
  input  logic         query_valid,
  output logic         query_ready,
  input  logic [255:0] query_data,

  // slot release
  input  logic         qslot_free,
  input  logic [1:0]   qslot_free_slot,
  output logic         slots_busy,

  // result order
  output logic         order_valid,
  output logic [1:0]   order_qslot,
  output logic         order_error,
  output logic         desc_error_event,

  // split parameters
  output logic         desc_valid,
  output logic [1:0]   desc_qslot,
  output logic [8:0]   desc_first,
  output logic [9:0]   desc_blocks,
  output logic [9:0]   desc_split,
  output logic [4:0]   desc_last_tokens,

  // row beats
  output logic         row_valid,
  input  logic         row_ready,
  output logic [1:0]   row_qslot,
  output logic [2:0]   row_beat,
  output logic [255:0] row_data
);

  logic         accept;
  logic [3:0]   beat;              // next beat on the port, 0 is the descriptor
  logic [3:0]   beat_next;
  logic [3:0]   slot_busy;
  logic [3:0]   slot_busy_next;
  logic [1:0]   free_slot;
  logic [1:0]   fill_slot;
  logic         query_bad;

  logic         hold_valid;
  logic         hold_desc;
  logic [2:0]   hold_beat;
  logic [1:0]   hold_qslot;
  logic [255:0] hold_data;
  logic         hold_take;
  logic         hold_valid_next;

  logic [15:0]  context_tokens;
  logic [8:0]   first_index;
  logic [9:0]   split_blocks;
  logic [12:0]  context_blocks;
  logic         desc_bad;

  assign accept = query_valid & query_ready;

  // SLOT ALLOCATION
  always_comb begin
    free_slot = 2'd0;
    for (int s = QUERY_SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s])
        free_slot = 2'(s);
    end
  end

  always_comb begin
    slot_busy_next = slot_busy;
    if (accept && beat == 4'd0)
      slot_busy_next[free_slot] = 1'b1;
    if (qslot_free)
      slot_busy_next[qslot_free_slot] = 1'b0;
  end

  // BEAT COUNT AND READY
  always_comb begin
    beat_next = beat;
    if (accept)
      beat_next = (beat == 4'd8) ? 4'd0 : beat + 4'd1;
  end

  assign hold_take       = hold_valid & (hold_desc | query_bad | row_ready);
  assign hold_valid_next = accept | (hold_valid & ~hold_take);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat        <= 4'd0;
      slot_busy   <= '0;
      query_ready <= 1'b0;
      hold_valid  <= 1'b0;
    end else begin
      beat        <= beat_next;
      slot_busy   <= slot_busy_next;
      query_ready <= ~hold_valid_next & ((beat_next != 4'd0) | ~&slot_busy_next);
      hold_valid  <= hold_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept && beat == 4'd0)
      fill_slot <= free_slot;
  end

  // CAPTURE REGISTER
  always_ff @(posedge core_clk) begin
    if (accept) begin
      hold_data  <= query_data;
      hold_desc  <= (beat == 4'd0);
      hold_beat  <= 3'(beat - 4'd1);
      hold_qslot <= (beat == 4'd0) ? free_slot : fill_slot;
    end
  end

  // DESCRIPTOR CHECK
  assign context_tokens = hold_data[15:0];
  assign first_index    = hold_data[24:16];
  assign split_blocks   = hold_data[41:32];
  assign context_blocks = 13'((17'(context_tokens) + 17'd15) >> 4);
  assign desc_bad       = (context_tokens == 16'd0)
                        | (split_blocks == 10'd0)
                        | (13'(first_index) + context_blocks > 13'd512);

  // The query joins the result order only when its last beat is taken, so a bad query's
  // NaN row cannot start while the tensor engine is still sending its data beats.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      order_valid      <= 1'b0;
      desc_valid       <= 1'b0;
      desc_error_event <= 1'b0;
      query_bad        <= 1'b0;
    end else begin
      order_valid      <= hold_take & ~hold_desc & (hold_beat == 3'd7);
      desc_valid       <= hold_valid & hold_desc & ~desc_bad;
      desc_error_event <= hold_valid & hold_desc & desc_bad;
      if (hold_valid && hold_desc)
        query_bad <= desc_bad;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hold_take && !hold_desc && hold_beat == 3'd7) begin
      order_qslot <= hold_qslot;
      order_error <= query_bad;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hold_valid && hold_desc) begin
      desc_qslot       <= hold_qslot;
      desc_first       <= first_index;
      desc_blocks      <= context_blocks[9:0];
      desc_split       <= split_blocks;
      desc_last_tokens <= (context_tokens[3:0] == 4'd0) ? 5'd16 : {1'b0, context_tokens[3:0]};
    end
  end

  // ROW HAND-OFF
  assign row_valid  = hold_valid & ~hold_desc & ~query_bad;
  assign row_qslot  = hold_qslot;
  assign row_beat   = hold_beat;
  assign row_data   = hold_data;
  assign slots_busy = |slot_busy;

endmodule
