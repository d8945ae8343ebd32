// K/V block fetch: page lookup, address generation and paced AXI read issue.
module fetch_unit
  import attn_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [47:0]  kv_base,

  // block lists from the scheduler
  input  logic         block_valid,
  input  logic [1:0]   block_partition,
  input  logic [8:0]   block_index,
  input  logic [9:0]   block_count,

  // block table lookup
  output logic         lookup_valid,
  output logic [8:0]   lookup_index,
  input  logic         lookup_done,
  input  logic [31:0]  lookup_page,

  // buffer credits and returned beats
  input  logic [3:0]   kv_credit,
  input  logic [3:0]   beat_done,

  // AXI read address
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [47:0]  axi_araddr,
  output logic         issue_valid,
  output logic [1:0]   issue_partition
);

  localparam int OUTSTANDING_WIDTH = $clog2(MAX_OUTSTANDING + 1);

  // The first block of a split may start its reads this many cycles before the credit of its
  // set is due. The staging unit holds the words until the credit arrives, and they hold the
  // return channel if they come sooner. The scheduler deals such a block only when the split
  // before it has its tag, so that credit never waits on a merge. A later block of a split
  // starts on the credit, because its own split may still wait for a tag.
  localparam int READ_AHEAD = 256;

  // Cycles from one credit to the next when the next block is in, and from the last beat of a
  // late block to its credit, both for a block of 16 tokens.
  localparam logic [10:0] CREDIT_TO_CREDIT = 11'd1024;
  localparam logic [10:0] BEAT_TO_CREDIT   = 11'd1030;

  // SPLIT LISTS, TWO PER PARTITION
  logic [8:0]  list_index [PARTITIONS][2];
  logic [9:0]  list_count [PARTITIONS][2];
  logic        list_first [PARTITIONS][2];
  logic        list_head  [PARTITIONS];
  logic [1:0]  list_size  [PARTITIONS];

  // PAGE PREFETCH
  logic        lookup_pending;
  logic [1:0]  lookup_partition;
  logic        lookup_first;
  logic [1:0]  lookup_rr;
  logic [1:0]  lookup_pick;
  logic        lookup_fire;
  logic [3:0]  needs_page;
  logic [3:0]  list_full;
  logic        base_valid [PARTITIONS];
  logic        base_first [PARTITIONS];
  logic [47:0] base_addr  [PARTITIONS];

  // BLOCK ISSUE STATE
  logic        active      [PARTITIONS];
  logic [47:0] next_addr   [PARTITIONS];
  logic [6:0]  beat_count  [PARTITIONS];
  logic signed [2:0] credit [PARTITIONS];     // free sets, -1 after a read-ahead start
  logic [1:0]  spacing     [PARTITIONS];
  logic [OUTSTANDING_WIDTH-1:0] outstanding [PARTITIONS];
  logic [3:0]  start;
  logic [3:0]  ahead;

  // CREDIT FORECAST
  logic [6:0]  placed_beats [PARTITIONS];
  logic [1:0]  placed_blocks [PARTITIONS];  // blocks in, credit not yet back
  logic        forecast_valid [PARTITIONS];
  logic [10:0] until_credit [PARTITIONS];
  logic [3:0]  eligible;
  logic [1:0]  issue_rr;
  logic [1:0]  issue_pick;
  logic        issue_any;
  logic        ar_free;
  logic        ar_load;
  logic        handshake;
  logic [1:0]  ar_partition;
  logic        sent_valid;               // handshake of the cycle before
  logic [1:0]  sent_partition;

  // SPLIT LIST UPDATE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        list_head[p] <= 1'b0;
        list_size[p] <= 2'd0;
      end
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        logic push;
        logic pop;
        push = block_valid && block_partition == 2'(p);
        pop  = lookup_fire && lookup_pick == 2'(p) && list_count[p][list_head[p]] == 10'd1;
        if (pop)
          list_head[p] <= ~list_head[p];
        list_size[p] <= list_size[p] + 2'(push) - 2'(pop);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (lookup_fire && lookup_pick == 2'(p)) begin
        list_index[p][list_head[p]] <= list_index[p][list_head[p]] + 9'd1;
        list_count[p][list_head[p]] <= list_count[p][list_head[p]] - 10'd1;
        list_first[p][list_head[p]] <= 1'b0;
      end
      if (block_valid && block_partition == 2'(p)) begin
        list_index[p][list_head[p] ^ list_size[p][0]] <= block_index;
        list_first[p][list_head[p] ^ list_size[p][0]] <= 1'b1;
        list_count[p][list_head[p] ^ list_size[p][0]] <= block_count;
      end
    end
  end

  // PAGE LOOKUP
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      needs_page[p] = (list_size[p] != 2'd0) & ~base_valid[p];
      list_full[p]  = (list_size[p] == 2'd2);
    end
  end

  always_comb begin
    lookup_pick = lookup_rr;
    for (int i = 3; i >= 0; i--) begin
      if (needs_page[2'(lookup_rr + 2'(i))])
        lookup_pick = 2'(lookup_rr + 2'(i));
    end
  end

  assign lookup_fire = ~lookup_pending & (|needs_page);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lookup_pending <= 1'b0;
      lookup_valid   <= 1'b0;
      lookup_rr      <= 2'd0;
    end else begin
      lookup_valid <= lookup_fire;
      if (lookup_fire) begin
        lookup_pending <= 1'b1;
        lookup_rr      <= lookup_pick + 2'd1;
      end else if (lookup_done) begin
        lookup_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (lookup_fire) begin
      lookup_index     <= list_index[lookup_pick][list_head[lookup_pick]];
      lookup_partition <= lookup_pick;
      lookup_first     <= list_first[lookup_pick][list_head[lookup_pick]];
    end
  end

  always_ff @(posedge core_clk) begin
    if (lookup_done) begin
      base_addr[lookup_partition]  <= kv_base + {3'd0, lookup_page, 13'd0};
      base_first[lookup_partition] <= lookup_first;
    end
  end

  // CREDIT FORECAST
  // A block starts computing on the credit of the block before it, or about 12 cycles after its
  // last beat if that comes later. Its own credit follows one full block after that start. A
  // short block's credit comes earlier, and its set is then filled on the credit.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        placed_beats[p]   <= 7'd0;
        placed_blocks[p]  <= 2'd0;
        forecast_valid[p] <= 1'b0;
        until_credit[p]   <= 11'd0;
      end
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        logic       block_in;
        logic [1:0] blocks_next;
        block_in    = beat_done[p] && placed_beats[p] == 7'd127;
        blocks_next = placed_blocks[p] + 2'(block_in) - 2'(kv_credit[p]);

        if (beat_done[p])
          placed_beats[p] <= placed_beats[p] + 7'd1;
        placed_blocks[p] <= blocks_next;

        if (kv_credit[p]) begin
          forecast_valid[p] <= (blocks_next != 2'd0);
          until_credit[p]   <= CREDIT_TO_CREDIT;
        end else if (block_in && placed_blocks[p] == 2'd0) begin
          forecast_valid[p] <= 1'b1;
          until_credit[p]   <= BEAT_TO_CREDIT;
        end else if (until_credit[p] != 11'd0) begin
          until_credit[p] <= until_credit[p] - 11'd1;
        end
      end
    end
  end

  // BLOCK START
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      ahead[p] = (credit[p] == 3'sd0) & forecast_valid[p] & (until_credit[p] < 11'(READ_AHEAD)) & base_first[p];
      start[p] = ~active[p] & base_valid[p] & ((credit[p] > 3'sd0) | ahead[p]);
    end
  end

  // READ PACING
  // A partition may be loaded into the address register three cycles after its last
  // handshake, which spaces its reads on the port by four cycles.
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      eligible[p] = active[p]
                  & (spacing[p] <= 2'd1)
                  & (outstanding[p] < OUTSTANDING_WIDTH'(MAX_OUTSTANDING))
                  & ~(axi_arvalid & (ar_partition == 2'(p)))
                  & ~(sent_valid & (sent_partition == 2'(p)));
    end
  end

  always_comb begin
    issue_pick = issue_rr;
    issue_any  = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      if (eligible[2'(issue_rr + 2'(i))]) begin
        issue_pick = 2'(issue_rr + 2'(i));
        issue_any  = 1'b1;
      end
    end
  end

  assign handshake = axi_arvalid & axi_arready;
  assign ar_free   = ~axi_arvalid | axi_arready;
  assign ar_load   = issue_any & ar_free;

  // The pacing and outstanding counts take the handshake one cycle late, so that
  // axi_arready, which arrives late in the cycle, reaches only the address register.
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      sent_valid <= 1'b0;
    else
      sent_valid <= handshake;
  end

  always_ff @(posedge core_clk) begin
    sent_partition <= ar_partition;
  end

  // PARTITION STATE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        base_valid[p]  <= 1'b0;
        active[p]      <= 1'b0;
        credit[p]      <= 3'sd2;
        spacing[p]     <= 2'd0;
        outstanding[p] <= '0;
      end
      issue_rr <= 2'd0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        logic loaded;
        logic sent;
        loaded = ar_load && issue_pick == 2'(p);
        sent   = sent_valid && sent_partition == 2'(p);

        if (lookup_done && lookup_partition == 2'(p))
          base_valid[p] <= 1'b1;
        else if (start[p])
          base_valid[p] <= 1'b0;

        if (start[p])
          active[p] <= 1'b1;
        else if (loaded && beat_count[p] == 7'd127)
          active[p] <= 1'b0;

        credit[p] <= credit[p] - 3'(start[p]) + 3'(kv_credit[p]);

        if (sent)
          spacing[p] <= 2'd2;
        else if (spacing[p] != 2'd0)
          spacing[p] <= spacing[p] - 2'd1;

        outstanding[p] <= outstanding[p] + OUTSTANDING_WIDTH'(sent) - OUTSTANDING_WIDTH'(beat_done[p]);
      end
      if (ar_load)
        issue_rr <= issue_pick + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (start[p]) begin
        next_addr[p]  <= base_addr[p];
        beat_count[p] <= 7'd0;
      end else if (ar_load && issue_pick == 2'(p)) begin
        next_addr[p]  <= next_addr[p] + 48'd64;
        beat_count[p] <= beat_count[p] + 7'd1;
      end
    end
  end

  // ADDRESS REGISTER
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      axi_arvalid <= 1'b0;
    else if (ar_load)
      axi_arvalid <= 1'b1;
    else if (axi_arready)
      axi_arvalid <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (ar_load) begin
      axi_araddr   <= next_addr[issue_pick];
      ar_partition <= issue_pick;
    end
  end

  assign issue_valid     = handshake;
  assign issue_partition = ar_partition;

  // CHECKS
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_check
    assert property (@(posedge core_clk) disable iff (!rst_n) credit[p] >= -3'sd1)
      else $error("read-ahead start for partition %0d without a credit due", p);
  end
  assert property (@(posedge core_clk) disable iff (!rst_n) !(block_valid && list_full[block_partition]))
    else $error("split list overrun");

endmodule
