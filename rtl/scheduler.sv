// Split scheduler: cuts each query into splits and deals them to the partitions.
module scheduler
  import attn_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  // accepted queries
  input  logic         desc_valid,
  input  logic [1:0]   desc_qslot,
  input  logic [8:0]   desc_first,
  input  logic [9:0]   desc_blocks,
  input  logic [9:0]   desc_split,
  input  logic [4:0]   desc_last_tokens,
  input  logic         row_done,
  input  logic [1:0]   row_done_qslot,

  // partial tags
  input  logic         alloc_ok,
  input  logic [3:0]   alloc_tag,
  output logic         alloc_valid,
  output logic [1:0]   alloc_qslot,
  output logic         alloc_first,
  output logic         alloc_last,

  // split slots and K/V buffer sets
  input  logic [3:0]   split_done,
  input  logic [3:0]   kv_credit,

  // per partition, one pitch stage each
  output logic [3:0]   split_valid,
  output logic [7:0]   split_qslot,
  output logic [39:0]  split_blocks,
  output logic [19:0]  split_last_tokens,
  output logic [15:0]  split_tag,

  // block lists for the fetch unit
  output logic         fetch_valid,
  output logic [1:0]   fetch_partition,
  output logic [8:0]   fetch_index,
  output logic [9:0]   fetch_blocks,

  output logic         busy
);

  // QUERY PARAMETERS BY SLOT
  logic [8:0] slot_first       [QUERY_SLOTS];
  logic [9:0] slot_blocks      [QUERY_SLOTS];
  logic [9:0] slot_split       [QUERY_SLOTS];
  logic [4:0] slot_last_tokens [QUERY_SLOTS];
  logic [3:0] row_sent;
  logic       sent_valid;
  logic [1:0] sent_qslot;

  // ARRIVAL ORDER
  logic [1:0] order_slot [QUERY_SLOTS];
  logic [1:0] order_write;
  logic [1:0] order_read;
  logic [2:0] order_count;
  logic       order_pop;

  // QUERY BEING DEALT
  logic       cur_valid;
  logic [1:0] cur_slot;
  logic [8:0] cur_index;
  logic [9:0] cur_remaining;
  logic [9:0] cur_split;
  logic [4:0] cur_last_tokens;
  logic       cur_first;

  // DEAL DECISION
  logic [9:0] owed [PARTITIONS];          // blocks dealt whose buffer set is not yet free
  logic [3:0] deal_open;
  logic [3:0] all_tagged;               // waiting splits all with a tag and a sent row
  logic [3:0] rows_in;
  logic [1:0] rr_next;
  logic [1:0] pick;
  logic       pick_ok;
  logic [9:0] take;
  logic       final_split;
  logic       deal;

  logic       deal_valid;
  logic [1:0] deal_partition;
  logic [1:0] deal_qslot;
  logic [9:0] deal_blocks;
  logic [4:0] deal_last_tokens;
  logic [8:0] deal_index;
  logic       deal_first;
  logic       deal_last;

  // DEALT SPLITS AWAITING A TAG, IN DEAL ORDER
  logic [1:0] untagged_partition [8];
  logic [1:0] untagged_qslot     [8];
  logic       untagged_first     [8];
  logic       untagged_last      [8];
  logic [2:0] untagged_write;
  logic [2:0] untagged_read;
  logic [3:0] untagged_count;
  logic       tag_fire;
  logic       tag_valid;
  logic [1:0] tag_partition;
  logic [1:0] tag_qslot;
  logic       tag_first;
  logic       tag_last;

  // DEALT SPLITS AWAITING A SPLIT SLOT
  logic [1:0] wait_qslot       [PARTITIONS][2];
  logic [9:0] wait_blocks      [PARTITIONS][2];
  logic [4:0] wait_last_tokens [PARTITIONS][2];
  logic [3:0] wait_tag         [PARTITIONS][2];
  logic       wait_head   [PARTITIONS];
  logic [1:0] wait_count  [PARTITIONS];
  logic [1:0] wait_tagged [PARTITIONS];
  logic [1:0] credit     [PARTITIONS];
  logic [3:0] ready_to_send;
  logic [3:0] wait_full;
  logic [3:0] slots_taken;
  logic [1:0] send_rr;
  logic [1:0] send_pick;
  logic       send;

  // SPLIT BUS SOURCE
  logic       source_valid;
  logic [1:0] source_partition;
  logic [1:0] source_qslot;
  logic [9:0] source_blocks;
  logic [4:0] source_last_tokens;
  logic [3:0] source_tag;
  logic [3:0] tap_valid;
  logic [91:0] tap_data;

  // ROW SENT FLAGS
  // A row counts as sent four cycles after its last word left the broadcast source register.
  // The split bus has the same pitch stages as the query bus and is loaded one cycle after
  // the send, so every partition sees a split at least five cycles after the row.
  pipe_delay #(
    .WIDTH  (3),
    .STAGES (3),
    .RESET  (1'b1)
  ) u_row_delay (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .d        ({row_done, row_done_qslot}),
    .q        ({sent_valid, sent_qslot})
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      row_sent <= '0;
    end else begin
      if (sent_valid)
        row_sent[sent_qslot] <= 1'b1;
      if (desc_valid)
        row_sent[desc_qslot] <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (desc_valid) begin
      slot_first[desc_qslot]       <= desc_first;
      slot_blocks[desc_qslot]      <= desc_blocks;
      slot_split[desc_qslot]       <= desc_split;
      slot_last_tokens[desc_qslot] <= desc_last_tokens;
    end
  end

  // ARRIVAL ORDER QUEUE
  assign order_pop = ~cur_valid & (order_count != 3'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      order_write <= 2'd0;
      order_read  <= 2'd0;
      order_count <= 3'd0;
    end else begin
      if (desc_valid)
        order_write <= order_write + 2'd1;
      if (order_pop)
        order_read <= order_read + 2'd1;
      order_count <= order_count + 3'(desc_valid) - 3'(order_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (desc_valid)
      order_slot[order_write] <= desc_qslot;
  end

  // PARTITION CHOICE
  // A partition takes a new split once at most one dealt block still holds a buffer set, so the
  // split's first reads start on the freed set while its descriptor may still wait for a slot.
  // With two, it takes one ahead only when its splits waiting for a slot all have their tags and
  // their query rows. The fetch unit may then start the new split's reads before the credit, and
  // that credit must wait only on compute that can go on: not on a tag, whose merge may need
  // beats queued behind those reads, nor on a row, whose query beats the slice does not control.
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      rows_in[p]    = ((wait_count[p] == 2'd0) | row_sent[wait_qslot[p][wait_head[p]]])
                    & ((wait_count[p] != 2'd2) | row_sent[wait_qslot[p][~wait_head[p]]]);
      all_tagged[p] = (wait_tagged[p] == wait_count[p]) & rows_in[p] & ~(deal_valid & (deal_partition == 2'(p)));
      deal_open[p]  = ((owed[p] < 10'd2) | ((owed[p] == 10'd2) & all_tagged[p])) & ~wait_full[p];
    end
  end

  always_comb begin
    pick    = rr_next;
    pick_ok = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (deal_open[2'(rr_next + 2'(i))]) begin
        pick    = 2'(rr_next + 2'(i));
        pick_ok = 1'b1;
      end
    end
  end

  assign final_split = (cur_remaining <= cur_split);
  assign take        = final_split ? cur_remaining : cur_split;

  // A deal does not wait for a tag. Tags are taken later in deal order, so a merge that lags
  // behind holds back only split descriptors and never the reads.
  assign deal = cur_valid & pick_ok & ~deal_valid;

  // CURRENT QUERY
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
    end else begin
      if (order_pop)
        cur_valid <= 1'b1;
      else if (deal && final_split)
        cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (order_pop) begin
      cur_slot        <= order_slot[order_read];
      cur_index       <= slot_first[order_slot[order_read]];
      cur_remaining   <= slot_blocks[order_slot[order_read]];
      cur_split       <= slot_split[order_slot[order_read]];
      cur_last_tokens <= slot_last_tokens[order_slot[order_read]];
      cur_first       <= 1'b1;
    end else if (deal) begin
      cur_index     <= cur_index + take[8:0];
      cur_remaining <= cur_remaining - take;
      cur_first     <= 1'b0;
    end
  end

  // BLOCKS OWED PER PARTITION
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTITIONS; p++)
        owed[p] <= '0;
      rr_next <= 2'd0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++)
        owed[p] <= owed[p] + ((deal && pick == 2'(p)) ? take : 10'd0) - 10'(kv_credit[p]);
      if (deal)
        rr_next <= pick + 2'd1;
    end
  end

  // DEAL REGISTER
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      deal_valid <= 1'b0;
    else
      deal_valid <= deal;
  end

  always_ff @(posedge core_clk) begin
    if (deal) begin
      deal_partition   <= pick;
      deal_qslot       <= cur_slot;
      deal_blocks      <= take;
      deal_last_tokens <= final_split ? cur_last_tokens : 5'd16;
      deal_index       <= cur_index;
      deal_first       <= cur_first;
      deal_last        <= final_split;
    end
  end

  assign fetch_valid     = deal_valid;
  assign fetch_partition = deal_partition;
  assign fetch_index     = deal_index;
  assign fetch_blocks    = deal_blocks;

  // TAG QUEUE
  // One tag every other cycle, so alloc_ok and alloc_tag always reflect the previous one.
  assign tag_fire = (untagged_count != 4'd0) & alloc_ok & ~tag_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      untagged_write <= '0;
      untagged_read  <= '0;
      untagged_count <= '0;
    end else begin
      if (deal_valid)
        untagged_write <= untagged_write + 3'd1;
      if (tag_fire)
        untagged_read <= untagged_read + 3'd1;
      untagged_count <= untagged_count + 4'(deal_valid) - 4'(tag_fire);
    end
  end

  always_ff @(posedge core_clk) begin
    if (deal_valid) begin
      untagged_partition[untagged_write] <= deal_partition;
      untagged_qslot[untagged_write]     <= deal_qslot;
      untagged_first[untagged_write]     <= deal_first;
      untagged_last[untagged_write]      <= deal_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      tag_valid <= 1'b0;
    else
      tag_valid <= tag_fire;
  end

  always_ff @(posedge core_clk) begin
    if (tag_fire) begin
      tag_partition <= untagged_partition[untagged_read];
      tag_qslot     <= untagged_qslot[untagged_read];
      tag_first     <= untagged_first[untagged_read];
      tag_last      <= untagged_last[untagged_read];
    end
  end

  assign alloc_valid = tag_valid;
  assign alloc_qslot = tag_qslot;
  assign alloc_first = tag_first;
  assign alloc_last  = tag_last;

  // WAITING SPLITS
  // The tag is taken in the cycle the merge unit reserves it, into the partition's oldest
  // split without one.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        wait_head[p]   <= 1'b0;
        wait_count[p]  <= 2'd0;
        wait_tagged[p] <= 2'd0;
      end
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        logic push;
        logic pop;
        logic took_tag;
        push     = deal_valid && deal_partition == 2'(p);
        pop      = send && send_pick == 2'(p);
        took_tag = tag_valid && tag_partition == 2'(p);
        if (pop)
          wait_head[p] <= ~wait_head[p];
        wait_count[p]  <= wait_count[p] + 2'(push) - 2'(pop);
        wait_tagged[p] <= wait_tagged[p] + 2'(took_tag) - 2'(pop);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (deal_valid && deal_partition == 2'(p)) begin
        wait_qslot[p][wait_head[p] ^ wait_count[p][0]]       <= deal_qslot;
        wait_blocks[p][wait_head[p] ^ wait_count[p][0]]      <= deal_blocks;
        wait_last_tokens[p][wait_head[p] ^ wait_count[p][0]] <= deal_last_tokens;
      end
      if (tag_valid && tag_partition == 2'(p))
        wait_tag[p][wait_head[p] ^ wait_tagged[p][0]] <= alloc_tag;
    end
  end

  // SEND ON A SPLIT SLOT
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      wait_full[p]   = (wait_count[p] == 2'd2);
      slots_taken[p] = (credit[p] == 2'd0);
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++)
      ready_to_send[p] = (wait_tagged[p] != 2'd0)
                       & ~slots_taken[p]
                       & row_sent[wait_qslot[p][wait_head[p]]];
  end

  always_comb begin
    send_pick = send_rr;
    send      = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (ready_to_send[2'(send_rr + 2'(i))]) begin
        send_pick = 2'(send_rr + 2'(i));
        send      = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTITIONS; p++)
        credit[p] <= 2'(SPLIT_SLOTS);
      send_rr <= 2'd0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++)
        credit[p] <= credit[p] - 2'(send && send_pick == 2'(p)) + 2'(split_done[p]);
      if (send)
        send_rr <= send_pick + 2'd1;
    end
  end

  // SPLIT BUS
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      source_valid <= 1'b0;
    else
      source_valid <= send;
  end

  always_ff @(posedge core_clk) begin
    if (send) begin
      source_partition   <= send_pick;
      source_qslot       <= wait_qslot[send_pick][wait_head[send_pick]];
      source_blocks      <= wait_blocks[send_pick][wait_head[send_pick]];
      source_last_tokens <= wait_last_tokens[send_pick][wait_head[send_pick]];
      source_tag         <= wait_tag[send_pick][wait_head[send_pick]];
    end
  end

  pipe_chain #(
    .WIDTH (23),
    .TAPS  (4)
  ) u_chain (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .valid_in  (source_valid),
    .data_in   ({source_partition, source_qslot, source_blocks, source_last_tokens, source_tag}),
    .valid_out (tap_valid),
    .data_out  (tap_data)
  );

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      split_valid[p]            = tap_valid[p] & (tap_data[23*p + 21 +: 2] == 2'(p));
      split_qslot[2*p +: 2]     = tap_data[23*p + 19 +: 2];
      split_blocks[10*p +: 10]  = tap_data[23*p + 9 +: 10];
      split_last_tokens[5*p +: 5] = tap_data[23*p + 4 +: 5];
      split_tag[4*p +: 4]       = tap_data[23*p +: 4];
    end
  end

  assign busy = cur_valid | (order_count != 3'd0);

  // CHECKS
  assert property (@(posedge core_clk) disable iff (!rst_n) !(deal_valid && wait_full[deal_partition]))
    else $error("split dealt to a partition with no room to hold it");
  assert property (@(posedge core_clk) disable iff (!rst_n) !(send && slots_taken[send_pick]))
    else $error("split sent without a split slot");
  assert property (@(posedge core_clk) disable iff (!rst_n) !(tag_valid && !alloc_ok))
    else $error("tag taken from a full ring");
  assert property (@(posedge core_clk) disable iff (!rst_n) !(deal_valid && untagged_count == 4'd8))
    else $error("tag queue overrun");

endmodule
