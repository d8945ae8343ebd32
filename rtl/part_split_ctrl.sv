// Split slots and token issue in block fill order.
module part_split_ctrl
  import part_types::*;
(
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       split_valid,
  input  logic [1:0] split_qslot,
  input  logic [9:0] split_blocks,
  input  logic [4:0] split_last_tokens,
  input  logic [3:0] split_tag,
  input  logic [1:0] set_full,
  input  logic [1:0] set_error,
  output logic       consume,           // block's last token issued
  output logic       consume_set,
  input  logic       score_ready,
  output logic       issue,
  output logic [1:0] issue_qslot,
  output token_tag_t issue_tag,
  output logic [7:0] entry_tags,
  output logic [1:0] entry_errors
);

  // DESCRIPTOR REGISTERS
  logic       descriptor_valid;
  logic [1:0] descriptor_qslot;
  logic [9:0] descriptor_blocks;
  logic [4:0] descriptor_last_tokens;
  logic [3:0] descriptor_tag;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      descriptor_valid <= 1'b0;
    else
      descriptor_valid <= split_valid;
  end

  always_ff @(posedge core_clk) begin
    if (split_valid) begin
      descriptor_qslot       <= split_qslot;
      descriptor_blocks      <= split_blocks;
      descriptor_last_tokens <= split_last_tokens;
      descriptor_tag         <= split_tag;
    end
  end

  // SPLIT SLOTS
  // The last block and last token are kept as indices, so the issue
  // decision needs compares only.
  logic [1:0] slot_qslot      [2];
  logic [9:0] slot_last_block [2];
  logic [3:0] slot_last_token [2];
  logic [3:0] slot_tag        [2];
  logic [1:0] slot_error;
  logic       write_slot;
  logic       compute_slot;
  logic [1:0] waiting;                  // splits not fully issued

  always_ff @(posedge core_clk) begin
    if (descriptor_valid) begin
      slot_qslot[write_slot]      <= descriptor_qslot;
      slot_last_block[write_slot] <= descriptor_blocks - 10'd1;
      slot_last_token[write_slot] <= 4'(descriptor_last_tokens - 5'd1);
      slot_tag[write_slot]        <= descriptor_tag;
    end
  end

  assign entry_tags   = {slot_tag[1], slot_tag[0]};
  assign entry_errors = slot_error;

  // TOKEN ISSUE
  logic [9:0] block;
  logic [3:0] token;
  logic       compute_set;
  logic       last_block;
  logic [3:0] last_token;
  logic       block_end;
  logic       split_end;

  assign last_block = block == slot_last_block[compute_slot];
  assign last_token = last_block ? slot_last_token[compute_slot] : 4'd15;
  assign block_end  = token == last_token;
  assign split_end  = block_end && last_block;

  assign issue       = waiting != '0 && set_full[compute_set] && score_ready;
  assign issue_qslot = slot_qslot[compute_slot];
  assign consume     = issue && block_end;
  assign consume_set = compute_set;

  always_comb begin
    issue_tag.entry      = compute_slot;
    issue_tag.first      = block == '0 && token == '0;
    issue_tag.last       = split_end;
    issue_tag.block_last = block_end;
    issue_tag.set        = compute_set;
    issue_tag.token      = token;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_slot   <= 1'b0;
      compute_slot <= 1'b0;
      compute_set  <= 1'b0;
      waiting      <= '0;
      block        <= '0;
      token        <= '0;
      slot_error   <= '0;
    end else begin
      if (descriptor_valid) begin
        write_slot             <= !write_slot;
        slot_error[write_slot] <= 1'b0;
      end

      waiting <= waiting + 2'(descriptor_valid) - 2'(issue && split_end);

      if (issue) begin
        if (block_end) begin
          token       <= '0;
          compute_set <= !compute_set;
          if (set_error[compute_set])
            slot_error[compute_slot] <= 1'b1;
          if (last_block) begin
            block        <= '0;
            compute_slot <= !compute_slot;
          end else begin
            block <= block + 1'b1;
          end
        end else begin
          token <= token + 1'b1;
        end
      end
    end
  end

endmodule
