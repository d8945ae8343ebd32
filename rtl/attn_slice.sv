// Markdorf-ATTN slice top: four attention partitions, query and result ports, K/V fetch and control end.
module attn_slice
  import attn_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // query and result ports
  input  logic         query_valid,
  output logic         query_ready,
  input  logic [255:0] query_data,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [255:0] result_data,

  // AXI4 read manager
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [47:0]  axi_araddr,
  output logic [1:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [511:0] axi_rdata,
  input  logic [1:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // AHB-Lite slave
  input  logic         fabric_clk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,     // unread
  input  logic [3:0]   ahb_hprot,      // unread
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // TAP
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic        sync_rst_n;
  logic        top_rst_n;
  logic [3:0]  part_rst_n;
  logic        ports_on;
  logic        port_gate;

  // TEST CLOCKS
  logic        fabric_clock;
  logic        tap_clock;

  // QUERY PATH
  logic         intake_valid;
  logic         intake_ready;
  logic         query_hold;
  logic         slots_busy;
  logic         order_valid;
  logic [1:0]   order_qslot;
  logic         order_error;
  logic         desc_error_event;
  logic         desc_valid;
  logic [1:0]   desc_qslot;
  logic [8:0]   desc_first;
  logic [9:0]   desc_blocks;
  logic [9:0]   desc_split;
  logic [4:0]   desc_last_tokens;
  logic         row_valid;
  logic         row_ready;
  logic [1:0]   row_qslot;
  logic [2:0]   row_beat;
  logic [255:0] row_data;
  logic         row_done;
  logic [1:0]   row_done_qslot;
  logic [3:0]   qry_valid;
  logic [7:0]   qry_slot;
  logic [19:0]  qry_addr;
  logic [255:0] qry_data;

  // SPLITS
  logic         alloc_ok;
  logic [3:0]   alloc_tag;
  logic         alloc_valid;
  logic [1:0]   alloc_qslot;
  logic         alloc_first;
  logic         alloc_last;
  logic [3:0]   split_valid;
  logic [7:0]   split_qslot;
  logic [39:0]  split_blocks;
  logic [19:0]  split_last_tokens;
  logic [15:0]  split_tag;
  logic [3:0]   split_done;
  logic [3:0]   split_done_top;
  logic [3:0]   kv_credit_top;
  logic         sched_busy;
  logic         fetch_valid;
  logic [1:0]   fetch_partition;
  logic [8:0]   fetch_index;
  logic [9:0]   fetch_blocks;

  // FETCH AND TABLE
  logic         block_valid;
  logic [1:0]   block_partition;
  logic [8:0]   block_index;
  logic [9:0]   block_count;
  logic         lookup_valid;
  logic [8:0]   lookup_index;
  logic         lookup_done;
  logic [31:0]  lookup_page;
  logic         table_lookup_valid;
  logic [8:0]   table_lookup_index;
  logic         table_lookup_done;
  logic [31:0]  table_lookup_page;
  logic [47:0]  kv_base;
  logic [47:0]  fetch_kv_base;
  logic         fetch_arvalid;
  logic         gated_arready;
  logic         issue_valid;
  logic [1:0]   issue_partition;
  logic [3:0]   beat_done;
  logic [3:0]   stage_credit;
  logic         tbl_req;
  logic         tbl_we;
  logic [8:0]   tbl_index;
  logic [31:0]  tbl_wdata;
  logic         tbl_ack;
  logic [31:0]  tbl_rdata;
  logic         tbl_error;

  // READ STAGING
  logic         staging_rready;
  logic         gated_rvalid;
  logic [3:0]   stage_valid;
  logic [35:0]  stage_addr;
  logic [511:0] stage_data;
  logic [3:0]   stage_err;
  logic         staging_error_event;

  // PARTITION PORTS
  logic [3:0]   kv_valid;
  logic [8:0]   kv_addr  [4];
  logic [127:0] kv_data  [4];
  logic [3:0]   kv_err;
  logic [3:0]   kv_credit;
  logic [3:0]   part_valid;
  logic [3:0]   part_last;
  logic [3:0]   part_err;
  logic [3:0]   part_tag  [4];
  logic [63:0]  part_data [4];
  logic [3:0]   merge_part_valid;
  logic [3:0]   merge_part_last;
  logic [3:0]   merge_part_err;
  logic [15:0]  merge_part_tag;
  logic [255:0] merge_part_data;
  logic [7:0]   part_scan_out [4];

  // MERGE AND RESULT
  logic         merge_result_valid;
  logic         gated_result_ready;
  logic         qslot_free;
  logic [1:0]   qslot_free_slot;
  logic         merge_error_event;
  logic         merge_busy;

  // CONTROL END
  logic         cross_req;
  logic         cross_write;
  logic [9:0]   cross_addr;
  logic [31:0]  cross_wdata;
  logic         cross_ack;
  logic [31:0]  cross_rdata;
  logic         cross_error;
  logic         tap_req;
  logic         tap_start;
  logic         tap_ack;
  logic [31:0]  tap_map;
  logic         slice_busy;
  logic         read_error_event;

  // MEMORY BIST
  logic         bist_start_request;
  logic         bist_active;
  logic         bist_start;
  logic         bist_down;
  logic [1:0]   bist_count;
  logic [3:0]   bist_ops;
  logic         bist_checker;
  logic         bist_clear;
  logic         bist_running;
  logic         bist_done;
  logic [30:0]  bist_map;
  logic [5:0]   bist_unit_done;
  logic [30:0]  bist_macro_fail;
  logic [3:0]   part_bist_active;
  logic [3:0]   part_bist_start;
  logic [3:0]   part_bist_down;
  logic [7:0]   part_bist_count;
  logic [15:0]  part_bist_ops;
  logic [3:0]   part_bist_checker;
  logic [3:0]   part_bist_clear;
  logic [39:0]  bist_bus_taps;
  logic [3:0]   part_bist_done;
  logic [6:0]   part_bist_fail [4];
  logic [3:0]   top_bist_done;
  logic [6:0]   top_bist_fail [4];
  logic         store_ce;
  logic         store_we;
  logic [7:0]   store_addr;
  logic         store_pol;
  logic         store_checker;
  logic         store_fail;
  logic         table_ce;
  logic         table_we;
  logic [7:0]   table_addr;
  logic         table_pol;
  logic         table_checker;
  logic [1:0]   table_fail;

  // RESET DISTRIBUTION
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (sync_rst_n)
  );

  reset_tree u_reset_tree (
    .core_clk   (core_clk),
    .sync_rst_n (sync_rst_n),
    .top_rst_n  (top_rst_n),
    .part_rst_n (part_rst_n),
    .ports_on   (ports_on)
  );

  // The handshake outputs fall with the pin itself, ahead of the synchronized reset.
  assign port_gate = core_rst_n & ports_on;

  // TEST CLOCK MUXES
  clock_mux u_fabric_clock_mux (
    .clk0    (fabric_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (fabric_clock)
  );

  clock_mux u_tap_clock_mux (
    .clk0    (tck),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (tap_clock)
  );

  // QUERY INTAKE
  // The port is closed from the edge that sees a BIST start until DONE.
  assign intake_valid = query_valid & ports_on & ~query_hold;
  assign query_ready  = intake_ready & port_gate & ~query_hold;

  query_intake u_query_intake (
    .core_clk         (core_clk),
    .rst_n            (top_rst_n),
    .query_valid      (intake_valid),
    .query_ready      (intake_ready),
    .query_data       (query_data),
    .qslot_free       (qslot_free),
    .qslot_free_slot  (qslot_free_slot),
    .slots_busy       (slots_busy),
    .order_valid      (order_valid),
    .order_qslot      (order_qslot),
    .order_error      (order_error),
    .desc_error_event (desc_error_event),
    .desc_valid       (desc_valid),
    .desc_qslot       (desc_qslot),
    .desc_first       (desc_first),
    .desc_blocks      (desc_blocks),
    .desc_split       (desc_split),
    .desc_last_tokens (desc_last_tokens),
    .row_valid        (row_valid),
    .row_ready        (row_ready),
    .row_qslot        (row_qslot),
    .row_beat         (row_beat),
    .row_data         (row_data)
  );

  query_bcast u_query_bcast (
    .core_clk       (core_clk),
    .rst_n          (top_rst_n),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_qslot      (row_qslot),
    .row_beat       (row_beat),
    .row_data       (row_data),
    .row_done       (row_done),
    .row_done_qslot (row_done_qslot),
    .qry_valid      (qry_valid),
    .qry_slot       (qry_slot),
    .qry_addr       (qry_addr),
    .qry_data       (qry_data)
  );

  // SCHEDULER
  scheduler u_scheduler (
    .core_clk          (core_clk),
    .rst_n             (top_rst_n),
    .desc_valid        (desc_valid),
    .desc_qslot        (desc_qslot),
    .desc_first        (desc_first),
    .desc_blocks       (desc_blocks),
    .desc_split        (desc_split),
    .desc_last_tokens  (desc_last_tokens),
    .row_done          (row_done),
    .row_done_qslot    (row_done_qslot),
    .alloc_ok          (alloc_ok),
    .alloc_tag         (alloc_tag),
    .alloc_valid       (alloc_valid),
    .alloc_qslot       (alloc_qslot),
    .alloc_first       (alloc_first),
    .alloc_last        (alloc_last),
    .split_done        (split_done_top),
    .kv_credit         (kv_credit_top),
    .split_valid       (split_valid),
    .split_qslot       (split_qslot),
    .split_blocks      (split_blocks),
    .split_last_tokens (split_last_tokens),
    .split_tag         (split_tag),
    .fetch_valid       (fetch_valid),
    .fetch_partition   (fetch_partition),
    .fetch_index       (fetch_index),
    .fetch_blocks      (fetch_blocks),
    .busy              (sched_busy)
  );

  // CONTROL END TO CENTRE
  pipe_delay #(
    .WIDTH  (1),
    .STAGES (2),
    .RESET  (1'b1)
  ) u_block_valid_pipe (
    .core_clk (core_clk),
    .rst_n    (top_rst_n),
    .d        (fetch_valid),
    .q        (block_valid)
  );

  pipe_delay #(
    .WIDTH  (21),
    .STAGES (2)
  ) u_block_pipe (
    .core_clk (core_clk),
    .rst_n    (top_rst_n),
    .d        ({fetch_partition, fetch_index, fetch_blocks}),
    .q        ({block_partition, block_index, block_count})
  );

  pipe_delay #(
    .WIDTH  (1),
    .STAGES (2),
    .RESET  (1'b1)
  ) u_lookup_valid_pipe (
    .core_clk (core_clk),
    .rst_n    (top_rst_n),
    .d        (lookup_valid),
    .q        (table_lookup_valid)
  );

  pipe_delay #(
    .WIDTH  (9),
    .STAGES (2)
  ) u_lookup_index_pipe (
    .core_clk (core_clk),
    .rst_n    (top_rst_n),
    .d        (lookup_index),
    .q        (table_lookup_index)
  );

  pipe_delay #(
    .WIDTH  (1),
    .STAGES (2),
    .RESET  (1'b1)
  ) u_lookup_done_pipe (
    .core_clk (core_clk),
    .rst_n    (top_rst_n),
    .d        (table_lookup_done),
    .q        (lookup_done)
  );

  pipe_delay #(
    .WIDTH  (32),
    .STAGES (2)
  ) u_lookup_page_pipe (
    .core_clk (core_clk),
    .rst_n    (top_rst_n),
    .d        (table_lookup_page),
    .q        (lookup_page)
  );

  pipe_delay #(
    .WIDTH  (48),
    .STAGES (2)
  ) u_kv_base_pipe (
    .core_clk (core_clk),
    .rst_n    (top_rst_n),
    .d        (kv_base),
    .q        (fetch_kv_base)
  );

  // BLOCK TABLE
  block_table u_block_table (
    .core_clk     (core_clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .lookup_valid (table_lookup_valid),
    .lookup_index (table_lookup_index),
    .lookup_done  (table_lookup_done),
    .lookup_page  (table_lookup_page),
    .tbl_req      (tbl_req),
    .tbl_we       (tbl_we),
    .tbl_index    (tbl_index),
    .tbl_wdata    (tbl_wdata),
    .tbl_ack      (tbl_ack),
    .tbl_rdata    (tbl_rdata),
    .tbl_error    (tbl_error),
    .bist_active  (bist_active),
    .bist_ce      (table_ce),
    .bist_we      (table_we),
    .bist_addr    (table_addr),
    .bist_pol     (table_pol),
    .bist_checker (table_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (table_fail)
  );

  // FETCH
  assign axi_arvalid   = fetch_arvalid & port_gate;
  assign gated_arready = axi_arready & ports_on;

  fetch_unit u_fetch_unit (
    .core_clk        (core_clk),
    .rst_n           (top_rst_n),
    .kv_base         (fetch_kv_base),
    .block_valid     (block_valid),
    .block_partition (block_partition),
    .block_index     (block_index),
    .block_count     (block_count),
    .lookup_valid    (lookup_valid),
    .lookup_index    (lookup_index),
    .lookup_done     (lookup_done),
    .lookup_page     (lookup_page),
    .kv_credit       (stage_credit),
    .beat_done       (beat_done),
    .axi_arvalid     (fetch_arvalid),
    .axi_arready     (gated_arready),
    .axi_araddr      (axi_araddr),
    .issue_valid     (issue_valid),
    .issue_partition (issue_partition)
  );

  assign axi_arid    = 2'd0;
  assign axi_arlen   = 8'd0;
  assign axi_arsize  = 3'b110;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0011;
  assign axi_arprot  = 3'b000;

  // READ STAGING
  assign axi_rready   = staging_rready & port_gate;
  assign gated_rvalid = axi_rvalid & ports_on;

  read_staging u_read_staging (
    .core_clk         (core_clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .axi_rvalid       (gated_rvalid),
    .axi_rready       (staging_rready),
    .axi_rdata        (axi_rdata),
    .axi_rid          (axi_rid),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .stage_credit     (stage_credit),
    .issue_valid      (issue_valid),
    .issue_partition  (issue_partition),
    .beat_done        (beat_done),
    .kv_valid         (stage_valid),
    .kv_addr          (stage_addr),
    .kv_data          (stage_data),
    .kv_err           (stage_err),
    .read_error_event (staging_error_event)
  );

  // K/V LANES
  // Partitions 1 and 2 sit one pitch from the staging unit, partitions 0 and 3 two.
  for (genvar p = 0; p < 4; p++) begin : g_lane
    kv_lane #(
      .STAGES ((p == 1 || p == 2) ? 1 : 2)
    ) u_kv_lane (
      .core_clk     (core_clk),
      .rst_n        (top_rst_n),
      .stage_valid  (stage_valid[p]),
      .stage_addr   (stage_addr[9*p +: 9]),
      .stage_data   (stage_data[128*p +: 128]),
      .stage_err    (stage_err[p]),
      .stage_credit (stage_credit[p]),
      .kv_valid     (kv_valid[p]),
      .kv_addr      (kv_addr[p]),
      .kv_data      (kv_data[p]),
      .kv_err       (kv_err[p]),
      .kv_credit    (kv_credit[p])
    );
  end

  // BIST BUS TO THE PARTITIONS
  pipe_chain #(
    .WIDTH (10),
    .TAPS  (4)
  ) u_bist_chain (
    .core_clk  (core_clk),
    .rst_n     (top_rst_n),
    .valid_in  (bist_start),
    .data_in   ({bist_active, bist_clear, bist_down, bist_count, bist_ops, bist_checker}),
    .valid_out (part_bist_start),
    .data_out  (bist_bus_taps)
  );

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      {part_bist_active[p], part_bist_clear[p], part_bist_down[p], part_bist_count[2*p +: 2],
       part_bist_ops[4*p +: 4], part_bist_checker[p]} = bist_bus_taps[10*p +: 10];
    end
  end

  // PARTITIONS
  for (genvar p = 0; p < 4; p++) begin : g_partition
    (* keep *) logic [7:0] chain_in;   // kept for the scan script, which places its gates

    // Chain k runs from the top's segment through partitions 0 and 1, chain 8 + k through 2 and 3.
    // Every chain input is held low outside shift, so that case analysis removes the paths
    // into the partition's first scan flops from func and bist.
    if (p == 0 || p == 2) begin : g_chain_head
      assign chain_in = scan_in[4*p +: 8] & {8{scan_en}};
    end else begin : g_chain_tail
      assign chain_in = part_scan_out[p-1] & {8{scan_en}};
    end

    attn_partition u_partition (
      .core_clk          (core_clk),
      .core_rst_n        (part_rst_n[p]),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .scan_in           (chain_in),
      .scan_out          (part_scan_out[p]),
      .qry_valid         (qry_valid[p]),
      .qry_slot          (qry_slot[2*p +: 2]),
      .qry_addr          (qry_addr[5*p +: 5]),
      .qry_data          (qry_data[64*p +: 64]),
      .split_valid       (split_valid[p]),
      .split_qslot       (split_qslot[2*p +: 2]),
      .split_blocks      (split_blocks[10*p +: 10]),
      .split_last_tokens (split_last_tokens[5*p +: 5]),
      .split_tag         (split_tag[4*p +: 4]),
      .split_done        (split_done[p]),
      .kv_valid          (kv_valid[p]),
      .kv_addr           (kv_addr[p]),
      .kv_data           (kv_data[p]),
      .kv_err            (kv_err[p]),
      .kv_credit         (kv_credit[p]),
      .part_valid        (part_valid[p]),
      .part_tag          (part_tag[p]),
      .part_err          (part_err[p]),
      .part_last         (part_last[p]),
      .part_data         (part_data[p]),
      .bist_active       (part_bist_active[p]),
      .bist_start        (part_bist_start[p]),
      .bist_down         (part_bist_down[p]),
      .bist_count        (part_bist_count[2*p +: 2]),
      .bist_ops          (part_bist_ops[4*p +: 4]),
      .bist_checker      (part_bist_checker[p]),
      .bist_clear        (part_bist_clear[p]),
      .bist_done         (part_bist_done[p]),
      .bist_fail         (part_bist_fail[p])
    );

    // NORTH BAND RETURNS
    pipe_delay #(
      .WIDTH  (3),
      .STAGES (p + 1),
      .RESET  (1'b1)
    ) u_part_valid_pipe (
      .core_clk (core_clk),
      .rst_n    (top_rst_n),
      .d        ({part_valid[p], split_done[p], kv_credit[p]}),
      .q        ({merge_part_valid[p], split_done_top[p], kv_credit_top[p]})
    );

    pipe_delay #(
      .WIDTH  (70),
      .STAGES (p + 1)
    ) u_part_data_pipe (
      .core_clk (core_clk),
      .rst_n    (top_rst_n),
      .d        ({part_last[p], part_err[p], part_tag[p], part_data[p]}),
      .q        ({merge_part_last[p], merge_part_err[p], merge_part_tag[4*p +: 4], merge_part_data[64*p +: 64]})
    );

    pipe_delay #(
      .WIDTH  (8),
      .STAGES (p + 1)
    ) u_bist_result_pipe (
      .core_clk (core_clk),
      .rst_n    (top_rst_n),
      .d        ({part_bist_done[p], part_bist_fail[p]}),
      .q        ({top_bist_done[p], top_bist_fail[p]})
    );
  end

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // MERGE AND RESULT
  assign result_valid       = merge_result_valid & port_gate;
  assign gated_result_ready = result_ready & ports_on;

  merge_unit u_merge_unit (
    .core_clk         (core_clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .part_valid       (merge_part_valid),
    .part_last        (merge_part_last),
    .part_err         (merge_part_err),
    .part_tag         (merge_part_tag),
    .part_data        (merge_part_data),
    .alloc_ok         (alloc_ok),
    .alloc_tag        (alloc_tag),
    .alloc_valid      (alloc_valid),
    .alloc_qslot      (alloc_qslot),
    .alloc_first      (alloc_first),
    .alloc_last       (alloc_last),
    .order_valid      (order_valid),
    .order_qslot      (order_qslot),
    .order_error      (order_error),
    .result_valid     (merge_result_valid),
    .result_ready     (gated_result_ready),
    .result_data      (result_data),
    .qslot_free       (qslot_free),
    .qslot_free_slot  (qslot_free_slot),
    .read_error_event (merge_error_event),
    .busy             (merge_busy),
    .bist_active      (bist_active),
    .bist_ce          (store_ce),
    .bist_we          (store_we),
    .bist_addr        (store_addr),
    .bist_pol         (store_pol),
    .bist_checker     (store_checker),
    .bist_clear       (bist_clear),
    .bist_fail        (store_fail)
  );

  // MEMORY BIST
  bist_ctrl #(
    .DONE_COUNT (6)
  ) u_bist_ctrl (
    .clk          (core_clk),
    .rst_n        (top_rst_n),
    .start        (bist_start_request),
    .bist_active  (bist_active),
    .bist_start   (bist_start),
    .bist_down    (bist_down),
    .bist_count   (bist_count),
    .bist_ops     (bist_ops),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .unit_done    (bist_unit_done),
    .macro_fail   (bist_macro_fail),
    .running      (bist_running),
    .done         (bist_done),
    .map          (bist_map)
  );

  bist_seq #(
    .ADDR_WIDTH (8)
  ) u_store_bist_seq (
    .clk         (core_clk),
    .rst_n       (top_rst_n),
    .start       (bist_start),
    .down        (bist_down),
    .count       (bist_count),
    .ops         (bist_ops),
    .checkerboard (bist_checker),
    .mem_ce      (store_ce),
    .mem_we      (store_we),
    .mem_addr    (store_addr),
    .mem_pol     (store_pol),
    .mem_checker (store_checker),
    .done        (bist_unit_done[4])
  );

  bist_seq #(
    .ADDR_WIDTH (8)
  ) u_table_bist_seq (
    .clk         (core_clk),
    .rst_n       (top_rst_n),
    .start       (bist_start),
    .down        (bist_down),
    .count       (bist_count),
    .ops         (bist_ops),
    .checkerboard (bist_checker),
    .mem_ce      (table_ce),
    .mem_we      (table_we),
    .mem_addr    (table_addr),
    .mem_pol     (table_pol),
    .mem_checker (table_checker),
    .done        (bist_unit_done[5])
  );

  assign bist_unit_done[3:0] = top_bist_done;

  always_comb begin
    for (int p = 0; p < 4; p++)
      bist_macro_fail[7*p +: 7] = top_bist_fail[p];
    bist_macro_fail[28]    = store_fail;
    bist_macro_fail[30:29] = table_fail;
  end

  // REGISTERS AND CLOCK CROSSINGS
  ahb_slave u_ahb_slave (
    .fabric_clk    (fabric_clock),
    .ahb_hresetn   (ahb_hresetn),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .cross_req     (cross_req),
    .cross_write   (cross_write),
    .cross_addr    (cross_addr),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_rdata   (cross_rdata),
    .cross_error   (cross_error)
  );

  tap_ctrl u_tap_ctrl (
    .tck         (tap_clock),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .core_rst_n  (core_rst_n),
    .cross_req   (tap_req),
    .cross_start (tap_start),
    .cross_ack   (tap_ack),
    .cross_map   (tap_map)
  );

  assign slice_busy       = slots_busy | sched_busy | merge_busy;
  assign read_error_event = staging_error_event | merge_error_event;

  core_regs u_core_regs (
    .core_clk         (core_clk),
    .rst_n            (top_rst_n),
    .ahb_req          (cross_req),
    .ahb_write        (cross_write),
    .ahb_addr         (cross_addr),
    .ahb_wdata        (cross_wdata),
    .ahb_ack          (cross_ack),
    .ahb_rdata        (cross_rdata),
    .ahb_error        (cross_error),
    .tap_req          (tap_req),
    .tap_start        (tap_start),
    .tap_ack          (tap_ack),
    .tap_map          (tap_map),
    .kv_base          (kv_base),
    .desc_error_event (desc_error_event),
    .read_error_event (read_error_event),
    .busy             (slice_busy),
    .bist_start       (bist_start_request),
    .query_hold       (query_hold),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_map         (bist_map),
    .tbl_req          (tbl_req),
    .tbl_we           (tbl_we),
    .tbl_index        (tbl_index),
    .tbl_wdata        (tbl_wdata),
    .tbl_ack          (tbl_ack),
    .tbl_rdata        (tbl_rdata),
    .tbl_error        (tbl_error)
  );

endmodule
