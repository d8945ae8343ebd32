// AXI read return staging: input register, two 512-bit entries per partition, word drain on a credit.
module read_staging
  import attn_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // AXI read data
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // K/V set credits from the lanes
  input  logic [3:0]   stage_credit,

  // issued reads, in order
  input  logic         issue_valid,
  input  logic [1:0]   issue_partition,
  output logic [3:0]   beat_done,

  // K/V words per partition
  output logic [3:0]   kv_valid,
  output logic [35:0]  kv_addr,
  output logic [511:0] kv_data,
  output logic [3:0]   kv_err,

  output logic         read_error_event
);

  localparam int QUEUE_DEPTH = 256;

  // INPUT REGISTER
  logic         in_valid;
  logic [511:0] in_data;
  logic         in_bad;

  // RETURN QUEUE
  logic         push_valid;
  logic [1:0]   push_partition;
  logic [1:0]   queue_mem [QUEUE_DEPTH];
  logic [7:0]   write_ptr;
  logic [7:0]   read_ptr;
  logic [8:0]   stored;          // entries in queue_mem
  logic [1:0]   front [3];       // oldest three entries
  logic [1:0]   front_count;
  logic [1:0]   kept;
  logic         pop;
  logic         refill;
  logic         push_front;

  // STAGING ENTRIES
  logic [511:0] entry_data [PARTITIONS][2];
  logic         entry_err  [PARTITIONS][2];
  logic [PARTITIONS-1:0][1:0] occupied;
  logic         write_sel  [PARTITIONS];
  logic         read_sel   [PARTITIONS];
  logic [1:0]   word       [PARTITIONS];
  logic [6:0]   drain_beat [PARTITIONS];
  logic [3:0]   place;
  logic [3:0]   release_entry;
  logic [2:0]   occupied_next [PARTITIONS];
  logic [1:0]   set_credit [PARTITIONS];
  logic [3:0]   block_open;                   // drain past the first word of a block
  logic [3:0]   draining;

  // READY DECISION
  logic         arriving_known;
  logic         following_known;
  logic [1:0]   arriving_partition;
  logic [1:0]   following_partition;
  logic [1:0]   arriving_position;
  logic         room_if_idle;
  logic         room_if_taken;
  logic [2:0]   held_later [PARTITIONS];

  // CAPTURE
  // The data register loads on every edge so the R channel inputs see no enable logic.
  always_ff @(posedge core_clk) begin
    in_data <= axi_rdata;
    in_bad  <= (axi_rresp != 2'b00) | (axi_rid != 2'b00) | ~axi_rlast;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= axi_rvalid & axi_rready;
  end

  // RETURN QUEUE
  assign pop        = in_valid & (front_count != 2'd0);
  assign kept       = front_count - 2'(pop);
  assign refill     = (stored != 9'd0) & (kept != 2'd3);
  assign push_front = push_valid & (stored == 9'd0) & (kept != 2'd3);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      push_valid  <= 1'b0;
      write_ptr   <= '0;
      read_ptr    <= '0;
      stored      <= '0;
      front_count <= '0;
    end else begin
      push_valid  <= issue_valid;
      front_count <= kept + 2'(refill | push_front);
      if (refill)
        read_ptr <= read_ptr + 8'd1;
      if (push_valid && !push_front)
        write_ptr <= write_ptr + 8'd1;
      stored <= stored + 9'(push_valid && !push_front) - 9'(refill);
    end
  end

  always_ff @(posedge core_clk) begin
    push_partition <= issue_partition;
    if (push_valid && !push_front)
      queue_mem[write_ptr] <= push_partition;
    if (pop) begin
      front[0] <= front[1];
      front[1] <= front[2];
    end
    if (refill)
      front[kept] <= queue_mem[read_ptr];
    else if (push_front)
      front[kept] <= push_partition;
  end

  // PLACEMENT
  // The first word of a block waits for a set credit, because the fetch unit may start a block's
  // reads before the credit comes back. block_open is kept in a register of its own, since the
  // word select has a wide tree and draining enables clock gates.
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      draining[p]      = (occupied[p] != 2'd0) & (block_open[p] | (set_credit[p] != 2'd0));
      place[p]         = pop & (front[0] == 2'(p));
      release_entry[p] = draining[p] & (word[p] == 2'd3);
      occupied_next[p] = 3'(occupied[p]) + 3'(place[p]) - 3'(release_entry[p]);
    end
  end

  assign beat_done = place;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        occupied[p]   <= 2'd0;
        write_sel[p]  <= 1'b0;
        read_sel[p]   <= 1'b0;
        word[p]       <= 2'd0;
        drain_beat[p] <= 7'd0;
        block_open[p] <= 1'b0;
        set_credit[p] <= 2'd2;
      end
      read_error_event <= 1'b0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        occupied[p] <= occupied_next[p][1:0];
        if (place[p])
          write_sel[p] <= ~write_sel[p];
        if (draining[p]) begin
          word[p]       <= word[p] + 2'd1;
          block_open[p] <= !(word[p] == 2'd3 && drain_beat[p] == 7'd127);
        end
        set_credit[p] <= set_credit[p] + 2'(stage_credit[p]) - 2'(draining[p] && !block_open[p]);
        if (release_entry[p]) begin
          read_sel[p]   <= ~read_sel[p];
          drain_beat[p] <= drain_beat[p] + 7'd1;
        end
      end
      read_error_event <= in_valid & (in_bad | (front_count == 2'd0));
    end
  end

  // ENTRY STORAGE
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_entry
    for (genvar e = 0; e < 2; e++) begin : g_half
      logic         entry_clk;
      logic         entry_load;
      logic [511:0] held_data;
      logic         held_err;

      assign entry_load = place[p] & (write_sel[p] == 1'(e));

      clock_gate u_gate (
        .clk         (core_clk),
        .enable      (entry_load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        held_data <= in_data;
        held_err  <= in_bad;
      end

      assign entry_data[p][e] = held_data;
      assign entry_err[p][e]  = held_err;
    end
  end

  // CHECKS
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_check
    assert property (@(posedge core_clk) !rst_n || !place[p] || occupied[p] != 2'd2 || release_entry[p])
      else $error("staging entry overrun for partition %0d", p);
    assert property (@(posedge core_clk) !rst_n || !(stage_credit[p] && set_credit[p] == 2'd2))
      else $error("set credit overrun for partition %0d", p);
    assert property (@(posedge core_clk) !rst_n || block_open[p] == (word[p] != 2'd0 || drain_beat[p] != 7'd0))
      else $error("block_open out of step for partition %0d", p);
  end

  // DRAIN REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      kv_valid <= '0;
    else
      for (int p = 0; p < PARTITIONS; p++)
        kv_valid[p] <= draining[p];
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (draining[p]) begin
        kv_addr[9*p +: 9]     <= {drain_beat[p], word[p]};
        kv_data[128*p +: 128] <= entry_data[p][read_sel[p]][128*word[p] +: 128];
        kv_err[p]             <= entry_err[p][read_sel[p]];
      end
    end
  end

  // READY DECISION
  // The rready for the next cycle is decided without axi_rvalid, so it must hold whether or not
  // a beat arrives now and is followed by another. A queue position not yet in the front
  // registers is unknown, and then every partition must have room. An entry that finishes
  // draining by the time the following beat is placed counts as free. An entry past its first
  // word drains on without a credit.
  assign arriving_position   = 2'(pop);
  assign arriving_known      = (front_count > arriving_position);
  assign following_known     = (front_count > arriving_position + 2'd1);
  assign arriving_partition  = front[arriving_position];
  assign following_partition = front[arriving_position + 2'd1];

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [1:0] word_next;
      logic       release_next;
      logic       release_after;
      word_next     = draining[p] ? word[p] + 2'd1 : word[p];
      release_next  = (occupied_next[p] != 3'd0) & (word_next == 2'd3);
      release_after = (occupied_next[p] > 3'(release_next)) & (word_next == 2'd2);
      held_later[p]    = occupied_next[p] - 3'(release_next | release_after);
    end
  end

  always_comb begin
    room_if_idle  = 1'b1;
    room_if_taken = 1'b1;
    for (int p = 0; p < PARTITIONS; p++) begin
      logic arriving_here;
      logic following_here;
      arriving_here  = ~arriving_known | (arriving_partition == 2'(p));
      if (arriving_here && held_later[p] >= 3'd2)
        room_if_idle = 1'b0;
      following_here = ~following_known | (following_partition == 2'(p));
      if (following_here && (held_later[p] + 3'(arriving_here)) >= 3'd2)
        room_if_taken = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      axi_rready <= 1'b0;
    else
      axi_rready <= room_if_idle & (~axi_rready | room_if_taken);
  end

endmodule
