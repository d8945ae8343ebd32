// Merges each query's partials in deal order in the partial store and returns its result row.
module merge_unit (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // PARTIAL BUSES
  input  logic [3:0]   part_valid,
  input  logic [3:0]   part_last,
  input  logic [3:0]   part_err,
  input  logic [15:0]  part_tag,       // partition p in [4p+3:4p]
  input  logic [255:0] part_data,      // partition p in [64p+63:64p]

  // PARTIAL SLOT RING
  output logic         alloc_ok,
  output logic [3:0]   alloc_tag,
  input  logic         alloc_valid,
  input  logic [1:0]   alloc_qslot,
  input  logic         alloc_first,
  input  logic         alloc_last,

  // QUERY ORDER
  input  logic         order_valid,
  input  logic [1:0]   order_qslot,
  input  logic         order_error,

  // RESULT PORT
  output logic         result_valid,
  input  logic         result_ready,
  output logic [255:0] result_data,

  output logic         qslot_free,
  output logic [1:0]   qslot_free_slot,
  output logic         read_error_event,
  output logic         busy,

  // MEMORY BIST
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_pol,
  input  logic         bist_checker,
  input  logic         bist_clear,
  output logic         bist_fail
);

  localparam int TAGS = 12;

  logic merge_clk;
  logic merge_enable;

  // PARTITION INTAKE
  logic [3:0]   pair_request;
  logic [3:0]   pair_tag [4];
  logic [63:0]  pair_data [4];
  logic [3:0]   pair_grant;
  logic [3:0]   intake_request;
  logic [7:0]   intake_addr [4];
  logic [255:0] intake_data [4];
  logic [3:0]   intake_final;
  logic [3:0]   intake_error;
  logic [3:0]   intake_grant;

  // RING
  logic [3:0]  ring_head;
  logic [3:0]  ring_allocated;
  logic [3:0]  pair_pointer;
  logic [3:0]  ring_unpaired;
  logic [1:0]  tag_qslot [TAGS];
  logic [TAGS-1:0] tag_first;
  logic [TAGS-1:0] tag_last;
  logic [TAGS-1:0] tag_complete;
  logic [TAGS-1:0] tag_error;
  logic [31:0] tag_m [TAGS];
  logic [31:0] tag_r [TAGS];
  logic        pair_write_valid;
  logic [3:0]  pair_write_tag;
  logic [63:0] pair_write_data;
  logic        complete_valid;
  logic [3:0]  complete_tag;
  logic        complete_error;

  // PAIR STAGE
  logic [31:0] run_m [4];
  logic [31:0] run_r [4];
  logic        take;
  logic        take_first;
  logic [1:0]  take_qslot;
  logic        pair_start;
  logic        pair_update;
  logic [31:0] pair_new_m;
  logic [31:0] pair_new_r;
  logic        pair_done;
  logic        pair_busy;
  logic [31:0] scale_run;
  logic [31:0] scale_part;
  logic        staged_valid;
  logic        staged_pending;
  logic [3:0]  staged_tag;
  logic [1:0]  staged_qslot;
  logic        staged_copy;
  logic        staged_last;

  // ELEMENT STAGE
  logic         element_start;
  logic         element_ready;
  logic         element_read_request;
  logic [7:0]   element_read_addr;
  logic         element_read_grant;
  logic         element_write_request;
  logic [7:0]   element_write_addr;
  logic [255:0] element_write_data;
  logic         element_write_grant;
  logic         element_tag_free;
  logic         row_done;
  logic [1:0]   row_done_slot;
  logic         element_busy;

  // RESULT STAGE
  logic         result_read_request;
  logic [7:0]   result_read_addr;
  logic         result_read_grant;
  logic         result_busy;

  // STORE PORT
  logic         store_ce;
  logic         store_we;
  logic [7:0]   store_addr;
  logic [255:0] store_wdata;
  logic [255:0] store_rdata;

  // MERGE CLOCK
  assign merge_enable = take || pair_busy || element_start || element_busy;

  clock_gate u_merge_clock_gate (
    .clk         (core_clk),
    .enable      (merge_enable),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  // PARTITION INTAKE
  for (genvar p = 0; p < 4; p++) begin : g_intake
    partial_store_intake u_intake (
      .core_clk      (core_clk),
      .rst_n         (rst_n),
      .part_valid    (part_valid[p]),
      .part_last     (part_last[p]),
      .part_err      (part_err[p]),
      .part_tag      (part_tag[4*p+3:4*p]),
      .part_data     (part_data[64*p+63:64*p]),
      .pair_request  (pair_request[p]),
      .pair_tag      (pair_tag[p]),
      .pair_data     (pair_data[p]),
      .pair_grant    (pair_grant[p]),
      .write_request (intake_request[p]),
      .write_addr    (intake_addr[p]),
      .write_data    (intake_data[p]),
      .write_final   (intake_final[p]),
      .write_error   (intake_error[p]),
      .write_grant   (intake_grant[p])
    );
  end

  // PAIR REGISTER PORT
  always_comb begin
    pair_grant      = '0;
    pair_write_tag  = pair_tag[0];
    pair_write_data = pair_data[0];
    for (int p = 3; p >= 0; p--) begin
      if (pair_request[p]) begin
        pair_grant      = 4'b0001 << p;
        pair_write_tag  = pair_tag[p];
        pair_write_data = pair_data[p];
      end
    end
  end

  assign pair_write_valid = pair_request != 4'd0;

  always_ff @(posedge core_clk) begin
    if (pair_write_valid) begin
      tag_m[pair_write_tag] <= pair_write_data[31:0];
      tag_r[pair_write_tag] <= pair_write_data[63:32];
    end
  end

  // STORE ARBITER
  // One access a cycle, partition words first. A partition fills at most one
  // word in 8 cycles, so the four take at most 8 of every 16 cycles and each
  // word waits at most 3 cycles. The merge needs 3 accesses per 16 cycles (two
  // reads, one write) and a result row 16 reads, which fit in the other 8.
  always_comb begin
    intake_grant = '0;
    for (int p = 3; p >= 0; p--) begin
      if (intake_request[p]) begin
        intake_grant = 4'b0001 << p;
      end
    end
  end

  assign element_write_grant = intake_request == 4'd0 && element_write_request;
  assign element_read_grant  = intake_request == 4'd0 && !element_write_request && element_read_request;
  assign result_read_grant   = intake_request == 4'd0 && !element_write_request && !element_read_request
                            && result_read_request;

  always_comb begin
    store_addr  = result_read_addr;
    store_wdata = element_write_data;
    if (intake_request != 4'd0) begin
      for (int p = 3; p >= 0; p--) begin
        if (intake_request[p]) begin
          store_addr  = intake_addr[p];
          store_wdata = intake_data[p];
        end
      end
    end else if (element_write_request) begin
      store_addr = element_write_addr;
    end else if (element_read_request) begin
      store_addr = element_read_addr;
    end
  end

  assign store_ce = intake_request != 4'd0 || element_write_request || element_read_request || result_read_request;
  assign store_we = intake_request != 4'd0 || element_write_request;

  // COMPLETION OF A PARTIAL
  always_comb begin
    complete_valid = 1'b0;
    complete_tag   = '0;
    complete_error = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (intake_grant[p] && intake_final[p]) begin
        complete_valid = 1'b1;
        complete_tag   = intake_addr[p][7:4] - 4'd4;
        complete_error = intake_error[p];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_error_event <= 1'b0;
    end else begin
      read_error_event <= complete_valid && complete_error;
    end
  end

  // RING
  assign alloc_ok  = ring_allocated != 4'(TAGS);
  assign alloc_tag = ring_head;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ring_head      <= '0;
      ring_allocated <= '0;
      pair_pointer   <= '0;
      ring_unpaired  <= '0;
    end else begin
      if (alloc_valid) begin
        ring_head <= ring_head == 4'(TAGS - 1) ? 4'd0 : ring_head + 4'd1;
      end
      if (take) begin
        pair_pointer <= pair_pointer == 4'(TAGS - 1) ? 4'd0 : pair_pointer + 4'd1;
      end
      ring_allocated <= ring_allocated + {3'd0, alloc_valid} - {3'd0, element_tag_free};
      ring_unpaired  <= ring_unpaired + {3'd0, alloc_valid} - {3'd0, take};
    end
  end

  always_ff @(posedge core_clk) begin
    if (alloc_valid) begin
      tag_qslot[ring_head] <= alloc_qslot;
      tag_first[ring_head] <= alloc_first;
      tag_last[ring_head]  <= alloc_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tag_complete <= '0;
      tag_error    <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (alloc_valid && ring_head == 4'(t)) begin
          tag_complete[t] <= 1'b0;
          tag_error[t]    <= 1'b0;
        end else if (complete_valid && complete_tag == 4'(t)) begin
          tag_complete[t] <= 1'b1;
          tag_error[t]    <= complete_error;
        end
      end
    end
  end

  // PAIR STAGE
  // The oldest partial slot is taken once its partial is complete, so a
  // query's partials are merged in the order its splits were dealt.
  assign take       = ring_unpaired != 4'd0 && tag_complete[pair_pointer] && !pair_busy
                   && !staged_valid && !staged_pending;
  assign take_first = tag_first[pair_pointer];
  assign take_qslot = tag_qslot[pair_pointer];
  assign pair_start = take && !take_first;

  always_ff @(posedge merge_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (take && take_first && take_qslot == 2'(s)) begin
        run_m[s] <= tag_m[pair_pointer];
        run_r[s] <= tag_r[pair_pointer];
      end else if (pair_update && staged_qslot == 2'(s)) begin
        run_m[s] <= pair_new_m;
        run_r[s] <= pair_new_r;
      end
    end
  end

  merge_pair u_pair (
    .core_clk   (core_clk),
    .merge_clk  (merge_clk),
    .rst_n      (rst_n),
    .start      (pair_start),
    .run_m      (run_m[take_qslot]),
    .run_r      (run_r[take_qslot]),
    .part_m     (tag_m[pair_pointer]),
    .part_r     (tag_r[pair_pointer]),
    .pair_write (pair_update),
    .new_m      (pair_new_m),
    .new_r      (pair_new_r),
    .done       (pair_done),
    .scale_run  (scale_run),
    .scale_part (scale_part),
    .busy       (pair_busy)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      staged_valid   <= 1'b0;
      staged_pending <= 1'b0;
    end else begin
      staged_valid   <= take && take_first || pair_done || staged_valid && !element_start;
      staged_pending <= pair_start || staged_pending && !pair_done;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      staged_tag   <= pair_pointer;
      staged_qslot <= take_qslot;
      staged_copy  <= take_first;
      staged_last  <= tag_last[pair_pointer];
    end
  end

  // ELEMENT STAGE
  assign element_start = staged_valid && element_ready;

  merge_element u_element (
    .core_clk         (core_clk),
    .merge_clk        (merge_clk),
    .rst_n            (rst_n),
    .start            (element_start),
    .start_tag        (staged_tag),
    .start_qslot      (staged_qslot),
    .start_copy       (staged_copy),
    .start_last       (staged_last),
    .start_scale_run  (scale_run),
    .start_scale_part (scale_part),
    .ready            (element_ready),
    .read_request     (element_read_request),
    .read_addr        (element_read_addr),
    .read_grant       (element_read_grant),
    .read_data        (store_rdata),
    .write_request    (element_write_request),
    .write_addr       (element_write_addr),
    .write_data       (element_write_data),
    .write_grant      (element_write_grant),
    .tag_free         (element_tag_free),
    .row_done         (row_done),
    .row_done_slot    (row_done_slot),
    .busy             (element_busy)
  );

  // RESULT STAGE
  result_unit u_result (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .order_valid     (order_valid),
    .order_qslot     (order_qslot),
    .order_error     (order_error),
    .row_done_set    (row_done),
    .row_done_slot   (row_done_slot),
    .row_error_set   (take && tag_error[pair_pointer]),
    .row_error_slot  (take_qslot),
    .read_request    (result_read_request),
    .read_addr       (result_read_addr),
    .read_grant      (result_read_grant),
    .read_data       (store_rdata),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_data     (result_data),
    .qslot_free      (qslot_free),
    .qslot_free_slot (qslot_free_slot),
    .busy            (result_busy)
  );

  assign busy = result_busy || ring_allocated != 4'd0;

  // PARTIAL STORE
  sram_256x256 u_store (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .ce           (store_ce),
    .we           (store_we),
    .addr         (store_addr),
    .wdata        (store_wdata),
    .rdata        (store_rdata),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pol     (bist_pol),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // CHECKS
  assert property (@(posedge core_clk) !rst_n || !alloc_valid || alloc_ok)
    else $error("partial slot dealt with the ring full");

endmodule
