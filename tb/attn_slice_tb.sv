`timescale 1ns/1ps

module attn_slice_tb;

  // REGISTER MAP
  localparam logic [31:0] ADDRESS_ID          = 32'h000;
  localparam logic [31:0] ADDRESS_STATUS      = 32'h004;
  localparam logic [31:0] ADDRESS_KV_BASE_LO  = 32'h008;
  localparam logic [31:0] ADDRESS_KV_BASE_HI  = 32'h00C;
  localparam logic [31:0] ADDRESS_BIST_CTRL   = 32'h010;
  localparam logic [31:0] ADDRESS_BIST_STATUS = 32'h014;
  localparam logic [31:0] ADDRESS_BIST_MAP    = 32'h018;
  localparam logic [31:0] ADDRESS_TABLE       = 32'h800;
  localparam logic [31:0] ID_VALUE            = 32'h4D41_0100;
  localparam logic [31:0] IDCODE_VALUE        = 32'h0A77_0001;
  localparam logic [30:0] MAP_ALL_PASS        = 31'h7FFF_FFFF;

  // Modelled macro faults
  localparam string FAULT_V1_MACRO    = "g_partition[2].u_partition.u_buffers.buffers[3].u_buffer.macro";
  localparam string FAULT_TABLE_MACRO = "u_block_table.g_bank[1].u_sram.macro";
  localparam logic [30:0] MAP_FAULTY  = MAP_ALL_PASS & ~(31'd1 << (7 * 2 + 3)) & ~(31'd1 << 30);

  localparam logic [3:0] IR_IDCODE     = 4'b0001;
  localparam logic [3:0] IR_BIST_MAP   = 4'b1000;
  localparam logic [3:0] IR_BIST_START = 4'b1001;
  localparam logic [3:0] IR_BYPASS     = 4'b1111;

  // The 12 March C- elements cost 2 x (256 + 4 x 512 + 256) accesses on the 256-word shapes.
  // Partition 3 takes each start 5 cycles after the controller and its done
  // returns 5 cycles after its 3-cycle drain, so no element ends sooner than
  // 13 cycles after its last access.
  localparam int MBIST_MIN_CYCLES = 5120 + 12 * 13;

  // Minimum reset lengths
  localparam real CORE_RESET_NS = 160.0;
  localparam int  AHB_RESET_CYCLES = 4;
  localparam int  TAP_RESET_CYCLES = 2;

  // CLOCKS
  real  core_period = 1.111;
  real  fabric_half = 1.113;   // slightly off twice the core period, so the phases drift
  real  tck_half = 20.0;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic tck = 1'b0;
  bit   fabric_on_core = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
    end
  end

  // In test_mode the core clock drives the fabric domain, so the bench then
  // clocks its AHB-Lite master from the core clock, 0.2 ns ahead of it.
  initial begin
    #0.37;
    forever begin
      if (fabric_on_core) begin
        @(core_clk);
        #(core_period / 2.0 - 0.2) fabric_clk = ~core_clk;
      end else begin
        #(fabric_half) fabric_clk = ~fabric_clk;
      end
    end
  end

  initial begin
    #7.3;
    forever #(tck_half) tck = ~tck;
  end

  // DUT PORTS
  logic         core_rst_n = 1'b0;
  logic         query_valid = 1'b0;
  logic         query_ready;
  logic [255:0] query_data = '0;
  logic         result_valid;
  logic         result_ready = 1'b0;
  logic [255:0] result_data;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [47:0]  axi_araddr;
  logic [1:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [511:0] axi_rdata;
  logic [1:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         ahb_hresetn = 1'b0;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         tms;
  logic         tdi;
  logic         trst_n = 1'b0;
  logic         tdo;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  attn_slice dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .query_valid   (query_valid),
    .query_ready   (query_ready),
    .query_data    (query_data),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arcache   (axi_arcache),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rid       (axi_rid),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .fabric_clk    (fabric_clk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_hready    (ahb_hreadyout),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  axi_memory_model u_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arid    (axi_arid),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arcache (axi_arcache),
    .arprot  (axi_arprot),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rid     (axi_rid),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  ahb_master_model u_ahb (
    .hclk      (fabric_clk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  tap_master_model u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // RESULT BOOKKEEPING
  int     errors = 0;
  longint cycle = 0;
  string  test_name = "workload";
  string  case_folder = "tests/cases";
  string  current_section = "";
  bit     verbose = 1'b0;
  int     seed = 1;
  logic [31:0] random_state;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    $display("CHECK FAILED %t (core cycle %0d): %s", $realtime, cycle, message);
    errors++;
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  task automatic finish_run();
    int total;
    total = errors + u_memory.errors + u_ahb.errors + u_tap.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endtask

  // CASE FILE
  logic [255:0] case_words [0:8191];
  int           query_count;
  int           table_count;
  int           const_count;
  int           fault_count;
  int           override_count;
  logic [47:0]  case_kv_base;
  logic [31:0]  case_seed;
  logic [31:0]  table_shadow [0:511];
  bit           table_known [0:511];

  function automatic int query_base(int n);
    return 1 + table_count + const_count + fault_count + override_count + 18 * n;
  endfunction

  function automatic logic [255:0] query_info(int n);
    return case_words[query_base(n)];
  endfunction

  function automatic int query_tokens(int n);
    logic [255:0] info;
    info = query_info(n);
    return int'(info[31:16]);
  endfunction

  task automatic load_case(string name);
    logic [255:0] word;
    string        path;
    path = {case_folder, "/", name, ".hex"};
    $readmemh(path, case_words);
    word = case_words[0];
    query_count = int'(word[15:0]);
    table_count = int'(word[31:16]);
    const_count = int'(word[47:32]);
    fault_count = int'(word[63:48]);
    case_kv_base = word[111:64];
    case_seed = word[143:112];
    override_count = int'(word[159:144]);
    if (query_count == 0 && table_count == 0) begin
      fail({"case file ", path, " is empty"});
    end
    u_memory.kv_base = case_kv_base;
    u_memory.seed = case_seed;
    for (int i = 0; i < table_count; i++) begin
      word = case_words[1 + i];
      u_memory.add_known_page(word[63:32]);
    end
    for (int i = 0; i < const_count; i++) begin
      word = case_words[1 + table_count + i];
      u_memory.add_const_page(word[31:0], word[47:32], word[63:48], word[79:64], word[80]);
    end
    for (int i = 0; i < fault_count; i++) begin
      word = case_words[1 + table_count + const_count + i];
      u_memory.add_fault(word[47:0], int'(word[49:48]));
    end
    for (int i = 0; i < override_count; i++) begin
      word = case_words[1 + table_count + const_count + fault_count + i];
      u_memory.add_override(word[47:0], int'(word[52:48]), int'(word[61:56]), word[79:64]);
    end
    for (int i = 0; i < 512; i++)
      table_known[i] = 1'b0;
    $display("case %s: %0d queries, %0d table entries, kv_base %h", name, query_count, table_count, case_kv_base);
  endtask

  // QUERY SOURCE
  int     send_queue [$];
  int     expect_queue [$];
  bit     sending = 1'b0;
  int     send_index;
  int     send_beat;
  int     query_gap_percent = 0;
  int     hold_query = -1;          // this query's beats from hold_from_beat on wait
  int     hold_from_beat = 0;
  int     queries_accepted = 0;
  int     queries_dropped = 0;
  longint first_query_cycle = -1;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      if (sending && send_beat > 0) begin
        sending = 1'b0;
        queries_dropped++;
      end
    end else if (query_valid && query_ready) begin
      if (first_query_cycle < 0)
        first_query_cycle = cycle;
      send_beat++;
      if (send_beat == 9) begin
        if (verbose)
          $display("%0d: query %0d accepted", cycle, send_index);
        expect_queue.push_back(send_index);
        queries_accepted++;
        sending = 1'b0;
      end
    end
    if (!(query_valid && query_ready !== 1'b1 && sending)) begin
      if (!sending && send_queue.size() > 0) begin
        send_index = send_queue.pop_front();
        send_beat = 0;
        sending = 1'b1;
      end
      if (sending && !chance(query_gap_percent) && !(send_index == hold_query && send_beat >= hold_from_beat)) begin
        query_valid <= 1'b1;
        query_data <= case_words[query_base(send_index) + 1 + send_beat];
      end else begin
        query_valid <= 1'b0;
      end
    end
  end

  // RESULT CHECKER
  int           result_ready_percent = 100;
  bit           hold_results = 1'b0;
  int           result_beat = 0;
  int           results_done = 0;
  int           result_mismatches = 0;
  longint       last_result_cycle = -1;
  bit           result_stalled = 1'b0;
  logic [255:0] stalled_data;

  task automatic compare_beat(int n, int beat, logic [255:0] got);
    logic [255:0] expected;
    int           shown;
    expected = case_words[query_base(n) + 10 + beat];
    if (got !== expected) begin
      shown = 0;
      result_mismatches++;
      for (int i = 0; i < 16; i++) begin
        if (got[16*i +: 16] !== expected[16*i +: 16] && shown < 4) begin
          fail($sformatf("query %0d result dim %0d: expected %h, got %h", n, 16 * beat + i,
                         expected[16*i +: 16], got[16*i +: 16]));
          shown++;
        end
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      expect_queue.delete();
      result_beat = 0;
      result_stalled = 1'b0;
    end else begin
      if (result_stalled && (result_valid !== 1'b1 || result_data !== stalled_data))
        fail("result beat withdrawn or changed while result_ready was low");
      if (result_valid === 1'bx)
        fail("result_valid unknown");
      if (result_valid === 1'b1 && result_ready) begin
        if (expect_queue.size() == 0) begin
          fail("result beat with no query in flight");
        end else begin
          compare_beat(expect_queue[0], result_beat, result_data);
          result_beat++;
          if (result_beat == 8) begin
            if (verbose)
              $display("%0d: result of query %0d", cycle, expect_queue[0]);
            void'(expect_queue.pop_front());
            result_beat = 0;
            results_done++;
            last_result_cycle = cycle;
          end
        end
      end
      result_stalled = result_valid === 1'b1 && !result_ready;
      stalled_data = result_data;
    end
    result_ready <= !hold_results && chance(result_ready_percent);
  end

  // OUTPUTS HELD IN CORE RESET
  bit reset_check_enable = 1'b0;

  task automatic check_reset_outputs(string where);
    if (query_ready !== 1'b0 || result_valid !== 1'b0 || axi_arvalid !== 1'b0 || axi_rready !== 1'b0)
      fail($sformatf("%s: handshake outputs not low in core reset (query_ready %b result_valid %b arvalid %b rready %b)",
                     where, query_ready, result_valid, axi_arvalid, axi_rready));
  endtask

  always @(negedge core_rst_n) begin
    #0.001;
    if (reset_check_enable)
      check_reset_outputs("reset edge");
  end

  always @(negedge core_clk) begin
    if (reset_check_enable && core_rst_n === 1'b0)
      check_reset_outputs("in reset");
    if (reset_check_enable && scan_out !== 16'd0 && errors < 100)
      fail($sformatf("scan_out %h outside scan", scan_out));
  end

  // RESET PULSES
  task automatic core_reset(real length_ns = CORE_RESET_NS);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  // The bus reset changes just after a rising edge of fabric_clk, as a timed input.
  task automatic ahb_reset(int cycles = AHB_RESET_CYCLES);
    @(posedge fabric_clk);
    #0.2;
    ahb_hresetn = 1'b0;
    repeat (cycles) @(posedge fabric_clk);
    #0.2;
    ahb_hresetn = 1'b1;
  endtask

  task automatic tap_reset(int cycles = TAP_RESET_CYCLES);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (cycles) @(negedge tck);
    trst_n = 1'b1;
  endtask

  task automatic section(string name);
    $display("%0d: %s", cycle, name);
    current_section = name;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // AHB ACCESS CHECKS
  task automatic ahb_write_check(logic [31:0] address, logic [31:0] data, bit expect_error = 1'b0);
    bit error;
    u_ahb.write(address, data, error);
    if (error != expect_error)
      fail($sformatf("AHB write %h: response %s, expected %s", address, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read_check(logic [31:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                                bit expect_error = 1'b0);
    bit          error;
    logic [31:0] data;
    u_ahb.read(address, data, error);
    if (error != expect_error)
      fail($sformatf("AHB read %h: response %s, expected %s", address, error ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    else if (!error && ((data ^ expected) & mask) != 0)
      fail($sformatf("AHB read %h: %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic ahb_read_value(logic [31:0] address, output logic [31:0] data);
    bit error;
    u_ahb.read(address, data, error);
    if (error)
      fail($sformatf("AHB read %h: ERROR response", address));
  endtask

  task automatic table_write(int index, logic [31:0] page);
    ahb_write_check(ADDRESS_TABLE + 32'(4 * index), page);
    table_shadow[index] = page;
    table_known[index] = 1'b1;
  endtask

  task automatic write_kv_base();
    ahb_write_check(ADDRESS_KV_BASE_LO, case_kv_base[31:0]);
    ahb_write_check(ADDRESS_KV_BASE_HI, {16'd0, case_kv_base[47:32]});
  endtask

  task automatic configure(bit late_entries = 1'b0);
    ahb_read_check(ADDRESS_ID, ID_VALUE);
    write_kv_base();
    ahb_read_check(ADDRESS_KV_BASE_LO, {case_kv_base[31:6], 6'd0});
    ahb_read_check(ADDRESS_KV_BASE_HI, {16'd0, case_kv_base[47:32]}, 32'h0000_FFFF);
    write_table_entries(late_entries);
  endtask

  task automatic write_table_entries(bit late_entries);
    logic [255:0] word;
    for (int i = 0; i < table_count; i++) begin
      word = case_words[1 + i];
      if (word[64] == late_entries)
        table_write(int'(word[8:0]), word[63:32]);
    end
  endtask

  task automatic check_table();
    for (int i = 0; i < 512; i++) begin
      if (table_known[i])
        ahb_read_check(ADDRESS_TABLE + 32'(4 * i), table_shadow[i]);
    end
  endtask

  // TAP ACCESS CHECKS
  task automatic tap_check_idcode(bit load_instruction);
    logic [3:0]  captured;
    logic [63:0] data_out;
    if (load_instruction) begin
      u_tap.scan_ir(IR_IDCODE, captured);
      if (captured !== 4'b0001)
        fail($sformatf("TAP IR captured %b, expected 0001", captured));
    end
    u_tap.scan_dr(32, 64'd0, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("TAP IDCODE %h, expected %h", data_out[31:0], IDCODE_VALUE));
  endtask

  task automatic tap_read_map(output logic [32:0] value, input bit load_instruction);
    logic [3:0]  captured;
    logic [63:0] data_out;
    if (load_instruction) begin
      u_tap.scan_ir(IR_BIST_MAP, captured);
      u_tap.idle(6);
    end
    u_tap.scan_dr(33, 64'd0, data_out);
    value = data_out[32:0];
  endtask

  // QUERY TRAFFIC
  task automatic send_queries(int first, int count);
    for (int n = first; n < first + count; n++)
      send_queue.push_back(n);
  endtask

  task automatic wait_results(int target, int limit_cycles);
    longint start;
    start = cycle;
    while (results_done < target) begin
      @(posedge core_clk);
      if (cycle - start > longint'(limit_cycles)) begin
        fail($sformatf("timed out waiting for results: %0d of %0d done", results_done, target));
        break;
      end
    end
  endtask

  task automatic start_all(bit memory_pages_checked = 1'b1);
    u_memory.check_pages = int'(memory_pages_checked);
    void'($value$plusargs("latency_min=%d", u_memory.latency_min));
    void'($value$plusargs("latency_max=%d", u_memory.latency_max));
    void'($value$plusargs("hold_every=%d", u_memory.hold_every));
    void'($value$plusargs("hold_length=%d", u_memory.hold_length));
    reset_check_enable = 1'b1;
    fork
      core_reset(200.0);
      ahb_reset(8);
      tap_reset(3);
    join
    u_tap.checking = 1'b1;
    wait_core(4);
  endtask

  // RTL ASSERTIONS
  // The RTL assertions wait until the core reset has been held for 8 core cycles, because from a
  // random start state the synchronized resets are themselves unknown until the reset tree is clocked.
  initial begin
    int held_cycles;
    $assertoff;
    held_cycles = 0;
    while (held_cycles < 8) begin
      @(posedge core_clk);
      held_cycles = core_rst_n === 1'b0 ? held_cycles + 1 : 0;
    end
    $asserton;
  end

  // WATCHDOG
  real watchdog_us = 200.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog at %0.1f us, in %s", watchdog_us, current_section));
    finish_run();
  end

  // TESTS
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    verbose = $test$plusargs("verbose");
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    u_memory.random_state = 32'h1234_5678 ^ 32'(seed);
    $display("run %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload":    test_workload();
      "shortctx":    test_shortctx();
      "stream":      test_stream();
      "mbist":       test_mbist();
      "resets":      test_resets();
      "edges":       test_edges();
      "errors":      test_errors();
      "merge_order": test_merge_order();
      "held_beats":  test_held_beats();
      "order":       begin
        watchdog_us = 130.0;
        test_merge_order();
        test_held_beats();
      end
      "bist_query":  test_bist_query();
      "bist_table":  test_bist_table();
      "trst_stopped": test_trst_stopped();
      "tap":         begin
        test_trst_stopped();
        test_bist_table();
      end
      default:       fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // WORKLOAD
  // The committed case gives the figure and the power activity. The further draws of the same
  // workload follow it in the same run, each held to the same limit.
  task automatic test_workload();
    watchdog_us = 200.0;
    run_workload("workload", "token_cycles");
    for (int draw = 1; draw <= 3; draw++) begin
      results_done = 0;
      run_workload($sformatf("workload_draw%0d", draw), $sformatf("draw%0d_token_cycles", draw));
    end
  endtask

  task automatic run_workload(string name, string figure);
    int     tokens;
    real    token_cycles;
    load_case(name);
    u_memory.latency_min = 40;
    u_memory.latency_max = 300;
    u_memory.hold_every = 2500;
    u_memory.hold_length = 200;
    start_all();
    configure();
    u_memory.clear_statistics();
    tokens = 0;
    for (int n = 0; n < query_count; n++)
      tokens += query_tokens(n);
    send_queries(0, query_count);
    wait_results(query_count, 100000);
    token_cycles = real'(u_memory.last_beat_cycle - u_memory.first_beat_cycle) / real'(tokens);
    $display("%s: %0d tokens, %0d read beats, %0d outstanding at most, cycles %0d..%0d",
             name, tokens, u_memory.beats, u_memory.max_outstanding, u_memory.first_beat_cycle, u_memory.last_beat_cycle);
    $display("%s: %0d cycles with rready low under rvalid, %0d cycles with 256 reads outstanding",
             name, u_memory.stalled_returns, u_memory.full_cycles);
    $display("FIGURE %s %0.2f", figure, token_cycles);
    if (token_cycles > 16.5)
      fail($sformatf("%s %0.2f above 16.5", figure, token_cycles));
    ahb_read_check(ADDRESS_STATUS, 32'h0000_0000, 32'h0000_0103);
  endtask

  // SHORT CONTEXTS
  task automatic test_shortctx();
    int  tokens;
    real token_cycles;
    watchdog_us = 60.0;
    load_case("shortctx");
    u_memory.latency_min = 100;
    u_memory.latency_max = 100;
    start_all();
    configure();
    tokens = 0;
    for (int n = 0; n < query_count; n++)
      tokens += query_tokens(n);
    send_queries(0, query_count);
    wait_results(query_count, 40000);
    token_cycles = real'(last_result_cycle - first_query_cycle) / real'(tokens);
    $display("FIGURE shortctx_token_cycles %0.2f", token_cycles);
  endtask

  // STREAM AT A FIXED LATENCY
  // The span from the first to the last read beat leaves out the first fill
  // and the last block's compute, so a stream at the full rate measures just
  // under 16. The 0.05 above it allows 256 cycles, about 3 a block in each
  // partition.
  task automatic test_stream();
    int    tokens;
    int    latency;
    int    split;
    int    first;
    int    done;
    real   token_cycles;
    int    splits[$];
    int    latencies[$];
    string names[$];
    watchdog_us = 520.0;
    load_case("stream");
    latency = 360;
    void'($value$plusargs("latency=%d", latency));
    splits    = '{1, 2, 4, 1};
    latencies = '{latency, latency, latency, 460};
    names     = '{"1", "2", "4", "ahead"};
    if ($value$plusargs("split=%d", split)) begin
      splits    = '{split};
      latencies = '{latency};
      names     = '{$sformatf("%0d", split)};
    end
    start_all();
    configure();
    done = 0;

    // one stream of 40 queries for each split length, and one-block splits at a latency
    // that only the read-ahead of a split's first block keeps at full rate
    foreach (splits[i]) begin
      case (splits[i])
        1:       first = 0;
        2:       first = 40;
        4:       first = 80;
        default: begin
          fail($sformatf("no stream of %0d-block splits", splits[i]));
          return;
        end
      endcase
      u_memory.latency_min = latencies[i];
      u_memory.latency_max = latencies[i];
      u_memory.clear_statistics();
      tokens = 0;
      for (int n = first; n < first + 40; n++)
        tokens += query_tokens(n);
      send_queries(first, 40);
      done += 40;
      wait_results(done, 120000);
      token_cycles = real'(u_memory.last_beat_cycle - u_memory.first_beat_cycle) / real'(tokens);
      $display("stream: %0d-block splits, latency %0d, %0d tokens, cycles %0d..%0d", splits[i], latencies[i],
               tokens, u_memory.first_beat_cycle, u_memory.last_beat_cycle);
      $display("FIGURE stream_token_cycles_%s %0.3f", names[i], token_cycles);
      if (token_cycles > 16.05)
        fail($sformatf("stream %s: stream_token_cycles %0.3f above 16.05", names[i], token_cycles));
    end
  endtask

  // MERGE ORDER
  task automatic test_merge_order();
    if (watchdog_us < 40.0)
      watchdog_us = 40.0;
    load_case("merge_order");
    u_memory.latency_min = 50;
    u_memory.latency_max = 150;
    u_memory.delay_extra = 600;
    start_all();
    configure();
    send_queries(0, query_count);
    wait_results(query_count, 30000);
  endtask

  // A RESULT WHILE A LATER QUERY'S BEATS ARE HELD
  // Query 1 (25 blocks, splits of 8) is followed by query 2 (4 blocks, splits of 2), whose
  // descriptor and first data beat are taken and whose other seven beats are then held until
  // query 1's result has left. Query 1's result depends only on its own beats (Interface,
  // Result port), so it must come as it does alone, about 9,800 cycles after its beats; the
  // limit allows 12,000. Returns 1 cycle after the address, then 300.
  task automatic test_held_beats();
    int     latencies[$];
    longint beats_cycle;
    if (watchdog_us < 60.0)
      watchdog_us = 60.0;
    latencies = '{1, 300};
    foreach (latencies[i]) begin
      section($sformatf("query 1's result with query 2's beats held, latency %0d", latencies[i]));
      load_case("held_beats");
      u_memory.latency_min = latencies[i];
      u_memory.latency_max = latencies[i];
      u_memory.hold_every = 0;
      u_memory.delay_extra = 0;
      results_done = 0;
      send_queue.delete();
      start_all();
      configure();
      hold_query = 1;
      hold_from_beat = 2;
      queries_accepted = 0;
      send_queries(0, 2);
      while (queries_accepted == 0)
        @(posedge core_clk);
      beats_cycle = cycle;
      wait_results(1, 12000);
      $display("held_beats latency %0d: query 1's result %0d cycles after its last beat, query 2 %0s",
               latencies[i], cycle - beats_cycle, sending && send_index == 1 ? "held" : "not held");
      if (!(sending && send_index == 1 && send_beat == hold_from_beat))
        fail("query 2's beats were not held as the test intends");
      hold_query = -1;
      wait_results(2, 20000);
    end
  endtask

  // EDGES
  task automatic test_edges();
    watchdog_us = 80.0;
    load_case("edges");
    u_memory.latency_min = 20;
    u_memory.latency_max = 200;
    u_memory.stall_percent = 10;
    u_memory.arready_percent = 80;
    query_gap_percent = 20;
    start_all();
    configure(1'b0);

    // long result back-pressure at the start
    hold_results = 1'b1;
    result_ready_percent = 30;
    send_queries(0, query_count - 1);
    wait_core(3000);
    if (query_ready !== 1'b0)
      fail("query_ready high with every slot holding a finished or running query");
    ahb_read_check(ADDRESS_STATUS, 32'h0000_0100, 32'h0000_0100);
    hold_results = 1'b0;

    // table writes while lookups run
    write_table_entries(1'b1);
    check_table();
    send_queries(query_count - 1, 1);
    wait_results(query_count, 60000);
    ahb_read_check(ADDRESS_STATUS, 32'h0000_0000, 32'h0000_0103);
  endtask

  // ERRORS
  task automatic test_errors();
    bit          error;
    bit          aborted;
    logic [31:0] data;
    int          expected_status;
    logic [255:0] info;
    watchdog_us = 60.0;
    load_case("errors");
    u_memory.latency_min = 20;
    u_memory.latency_max = 150;
    start_all();
    configure();

    // register access errors
    ahb_read_check(32'h01C, 32'd0, 32'd0, 1'b1);
    ahb_read_check(32'h7FC, 32'd0, 32'd0, 1'b1);
    ahb_read_check(32'h1000, 32'd0, 32'd0, 1'b1);
    u_ahb.transfer(1'b0, ADDRESS_ID, 32'd0, 3'b001, data, error, aborted);
    if (!error)
      fail("halfword read of ID not answered with ERROR");
    u_ahb.transfer(1'b1, ADDRESS_TABLE, 32'hDEAD_BEEF, 3'b000, data, error, aborted);
    if (!error)
      fail("byte write to TABLE not answered with ERROR");
    ahb_write_check(ADDRESS_ID, 32'hFFFF_FFFF);
    ahb_read_check(ADDRESS_ID, ID_VALUE);
    check_table();
    ahb_write_check(ADDRESS_KV_BASE_LO, 32'hFFFF_FFFF);
    ahb_read_check(ADDRESS_KV_BASE_LO, 32'hFFFF_FFC0);
    write_kv_base();
    ahb_read_check(ADDRESS_STATUS, 32'h0000_0000, 32'h0000_0003);

    // BIST start refused while queries run
    send_queries(0, query_count);
    wait (queries_accepted > 0);
    ahb_write_check(ADDRESS_BIST_CTRL, 32'h1, 1'b1);
    ahb_read_check(ADDRESS_BIST_STATUS, 32'h0, 32'h3);
    wait_results(query_count, 50000);

    // sticky bits and their clearing
    expected_status = 0;
    for (int n = 0; n < query_count; n++) begin
      info = query_info(n);
      if (info[1])
        expected_status |= 1;
      if (info[2])
        expected_status |= 2;
    end
    ahb_read_check(ADDRESS_STATUS, 32'(expected_status), 32'h0000_0103);
    ahb_write_check(ADDRESS_STATUS, 32'h1);
    ahb_read_check(ADDRESS_STATUS, 32'(expected_status & 2), 32'h0000_0103);
    ahb_write_check(ADDRESS_STATUS, 32'h2);
    ahb_read_check(ADDRESS_STATUS, 32'h0, 32'h0000_0103);
  endtask

  // MEMORY BIST
  task automatic poll_bist(output longint done_cycle, input longint limit_cycles);
    logic [31:0] status;
    logic [31:0] map;
    longint      start;
    start = cycle;
    done_cycle = -1;
    while (cycle - start < limit_cycles) begin
      ahb_read_value(ADDRESS_BIST_MAP, map);
      ahb_read_value(ADDRESS_BIST_STATUS, status);
      if (status[0]) begin
        done_cycle = cycle;
        if (status[1])
          fail("BIST_STATUS shows DONE and RUNNING together");
        break;
      end
      if (!status[1])
        fail("BIST neither running nor done after a start");
      if (map != 32'd0)
        fail($sformatf("BIST_MAP reads %h before DONE", map));
    end
    if (done_cycle < 0)
      fail("BIST did not finish");
  endtask

  task automatic test_mbist();
    logic [31:0] status;
    logic [32:0] map;
    logic [3:0]  captured;
    logic [63:0] data_out;
    longint      start;
    longint      done_cycle;
    watchdog_us = 200.0;
    start_all(1'b0);
    tap_check_idcode(1'b0);
    tap_check_idcode(1'b1);
    u_tap.scan_ir(IR_BYPASS, captured);
    u_tap.scan_dr(8, 64'h00A5, data_out);
    if (data_out[7:0] !== 8'h4A)
      fail($sformatf("BYPASS shifted %h, expected 4a", data_out[7:0]));

    // before any test
    ahb_read_check(ADDRESS_BIST_STATUS, 32'h0, 32'h3);
    ahb_read_check(ADDRESS_BIST_MAP, 32'h0);
    tap_read_map(map, 1'b1);
    if (map[31] !== 1'b0 || map[30:0] !== 31'd0)
      fail($sformatf("TAP map before any test %h", map));

    // core reset cuts a test short
    ahb_write_check(ADDRESS_BIST_CTRL, 32'h1);
    ahb_read_check(ADDRESS_BIST_STATUS, 32'h2, 32'h3);
    ahb_read_check(ADDRESS_BIST_MAP, 32'h0);
    ahb_read_check(ADDRESS_TABLE, 32'h0, 32'h0, 1'b1);
    ahb_write_check(ADDRESS_BIST_CTRL, 32'h1, 1'b1);
    wait_core(2000);
    core_reset();
    wait_core(50);
    ahb_read_check(ADDRESS_BIST_STATUS, 32'h0, 32'h3);
    ahb_read_check(ADDRESS_BIST_MAP, 32'h0);

    // full test from AHB
    @(posedge fabric_clk);
    start = cycle;
    ahb_write_check(ADDRESS_BIST_CTRL, 32'h1);
    poll_bist(done_cycle, 60000);
    $display("FIGURE mbist_cycles %0d", done_cycle - start);
    if (done_cycle - start >= 50000)
      fail("memory BIST took 50,000 cycles or more");
    if (done_cycle - start < MBIST_MIN_CYCLES)
      fail($sformatf("memory BIST done after %0d cycles, before the farthest partition could finish (%0d)",
                     done_cycle - start, MBIST_MIN_CYCLES));
    ahb_read_check(ADDRESS_BIST_MAP, {1'b0, MAP_ALL_PASS});
    tap_read_map(map, 1'b1);
    if (map !== {1'b0, 1'b1, MAP_ALL_PASS})
      fail($sformatf("TAP map after the test %h, expected 0ffffffff", map));

    // start from the TAP
    u_tap.scan_ir(IR_BIST_START, captured);
    u_tap.scan_dr(1, 64'd0, data_out);
    ahb_read_check(ADDRESS_BIST_STATUS, 32'h1, 32'h3);
    u_tap.scan_dr(1, 64'd1, data_out);
    u_tap.idle(4);
    ahb_read_check(ADDRESS_BIST_STATUS, 32'h2, 32'h3);
    tap_read_map(map, 1'b1);
    if (map[31] === 1'b0 && map[30:0] !== 31'd0)
      fail($sformatf("TAP map reads %h before DONE", map));
    poll_bist(done_cycle, 60000);
    tap_read_map(map, 1'b0);
    tap_read_map(map, 1'b0);
    if (map !== {1'b0, 1'b1, MAP_ALL_PASS})
      fail($sformatf("TAP map after a TAP-started test %h", map));

    // stuck bits in partition 2's V1 and the table's high bank
    macro_fault_pkg::set_fault(0, FAULT_V1_MACRO, 77, 1'b0);
    macro_fault_pkg::set_fault(1, FAULT_TABLE_MACRO, 5, 1'b1);
    core_reset();
    wait_core(50);
    for (int slot = 0; slot < 2; slot++) begin
      if (macro_fault_pkg::fault_matches(slot) != 1)
        fail($sformatf("fault %s taken by %0d macro models, expected 1", macro_fault_pkg::fault_instance(slot),
                       macro_fault_pkg::fault_matches(slot)));
    end
    ahb_read_check(ADDRESS_BIST_STATUS, 32'h0, 32'h3);
    ahb_read_check(ADDRESS_BIST_MAP, 32'h0);
    ahb_write_check(ADDRESS_BIST_CTRL, 32'h1);
    poll_bist(done_cycle, 60000);
    ahb_read_check(ADDRESS_BIST_STATUS, 32'h1, 32'h3);
    ahb_read_check(ADDRESS_BIST_MAP, {1'b0, MAP_FAULTY});
    tap_read_map(map, 1'b1);
    if (map !== {1'b0, 1'b1, MAP_FAULTY})
      fail($sformatf("TAP map with two stuck bits %h, expected %h", map, {1'b0, 1'b1, MAP_FAULTY}));
    macro_fault_pkg::clear_faults();

    // test_mode, the bus on the core clock as in capture
    // No macro is enabled while test_mode is high, so no comparator sees a
    // read and every map bit must read as a pass.
    section("BIST with test_mode high");
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    wait_core(4);
    test_mode = 1'b1;
    fabric_on_core = 1'b1;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    @(negedge fabric_clk);
    ahb_hresetn = 1'b1;
    wait_core(50);
    ahb_read_check(ADDRESS_BIST_STATUS, 32'h0, 32'h3);
    ahb_write_check(ADDRESS_BIST_CTRL, 32'h1);
    poll_bist(done_cycle, 60000);
    ahb_read_check(ADDRESS_BIST_STATUS, 32'h1, 32'h3);
    ahb_read_check(ADDRESS_BIST_MAP, {1'b0, MAP_ALL_PASS});

    // back to func
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    wait_core(4);
    test_mode = 1'b0;
    fabric_on_core = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    @(posedge fabric_clk);
    #0.2;
    ahb_hresetn = 1'b1;
    wait_core(50);
    ahb_read_check(ADDRESS_BIST_STATUS, 32'h0, 32'h3);
  endtask

  // RESETS
  int ahb_transfer_cycles;

  task automatic measure_ahb_transfer();
    logic [31:0] data;
    bit          error;
    int          start;
    int          fabric_cycles = 0;
    start = u_ahb.transfers;
    fork
      begin
        u_ahb.read(ADDRESS_ID, data, error);
      end
      begin
        while (u_ahb.transfers == start) begin
          @(posedge fabric_clk);
          fabric_cycles++;
        end
      end
    join_any
    ahb_transfer_cycles = fabric_cycles;
  endtask

  task automatic reset_during_ahb(int offset, bit write, int index, logic [31:0] value);
    logic [31:0] data;
    bit          error;
    bit          access_error;
    @(posedge fabric_clk);
    fork
      begin
        if (write)
          u_ahb.write(ADDRESS_TABLE + 32'(4 * index), value, access_error);
        else
          u_ahb.read(ADDRESS_TABLE + 32'(4 * index), data, access_error);
      end
      begin
        repeat (offset) @(posedge core_clk);
        #0.3;
        core_reset();
      end
    join
    wait_core(40);
    if (verbose)
      $display("%0d: core reset %0d cycles into a table %s: %s", cycle, offset, write ? "write" : "read",
               access_error ? "ERROR" : "OKAY");
    if (write) begin
      u_ahb.read(ADDRESS_TABLE + 32'(4 * index), data, error);
      if (error)
        fail("table read after a core reset answered with ERROR");
      else if (data !== value && (!access_error || data !== table_shadow[index]))
        fail($sformatf("table entry %0d reads %h after a write of %h (%s) cut by a core reset at offset %0d, old %h",
                       index, data, value, access_error ? "ERROR" : "OKAY", offset, table_shadow[index]));
      table_shadow[index] = data;
    end else if (!access_error && data !== table_shadow[index]) begin
      fail($sformatf("table read cut by a core reset at offset %0d gave OKAY with %h, expected %h", offset, data,
                     table_shadow[index]));
    end
  endtask

  task automatic reset_during_tap(int offset);
    logic [3:0]  captured;
    logic [32:0] map;
    fork
      u_tap.scan_ir(IR_BIST_MAP, captured);
      begin
        repeat (7 + offset) @(negedge tck);
        #(3.1 * real'(offset));
        core_reset();
      end
    join
    u_tap.idle(6);
    tap_read_map(map, 1'b0);
    if (verbose)
      $display("%0d: core reset in a TAP map fetch at offset %0d: DR %h", cycle, offset, map);
    if (map[31] !== 1'b0 || map[30:0] !== 31'd0 || $isunknown(map))
      fail($sformatf("TAP map %h with no test run, after a core reset at offset %0d", map, offset));
    u_tap.idle(6);
    tap_read_map(map, 1'b0);
    if (map !== 33'd0)
      fail($sformatf("TAP map %h after the core reset ended, expected 0", map));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [32:0] map;
    logic [63:0] data_out;
    logic [3:0]  captured;
    bit          error;
    longint      done_cycle;
    logic        unused;
    int          target_query;
    int          target_beat;
    watchdog_us = 250.0;
    load_case("resets");
    u_memory.latency_min = 20;
    u_memory.latency_max = 100;
    query_gap_percent = 10;
    result_ready_percent = 70;
    start_all();
    configure();
    for (int index = 30; index < 34; index++)
      table_write(index, 32'h1000_0000 + 32'(index));

    // core reset during a query
    section("core reset during a query");
    send_queries(0, 3);
    wait (sending && send_index == 1 && send_beat == 4);
    #0.3;
    send_queue.delete();
    fork
      core_reset();
      begin
        wait_core(2);
        send_queries(3, 1);
      end
    join
    wait_results(1, 20000);
    ahb_read_check(ADDRESS_STATUS, 32'h0, 32'h0000_0103);

    // core reset during a result row
    section("core reset during a result row");
    hold_results = 1'b1;
    send_queries(4, 1);
    wait (result_valid === 1'b1);
    hold_results = 1'b0;
    wait (result_beat == 3);
    #0.2;
    core_reset();
    if (results_done != 1)
      fail("a result row cut by a core reset was counted");
    results_done = 0;
    send_queue.delete();
    send_queries(4, 3);
    wait_results(3, 30000);

    // AHB reset in each cycle of a table write, with queries running
    section("AHB reset in each cycle of a table write, with queries running");
    measure_ahb_transfer();
    $display("AHB register access: %0d fabric cycles", ahb_transfer_cycles);
    results_done = 0;
    send_queries(0, 2);
    for (int offset = 0; offset <= ahb_transfer_cycles + 1; offset++) begin
      @(posedge fabric_clk);
      fork
        u_ahb.write(ADDRESS_TABLE + 32'(4 * 31), 32'h2000_0000 + 32'(offset), error);
        begin
          repeat (offset) @(posedge fabric_clk);
          ahb_reset();
        end
      join
      ahb_read_check(ADDRESS_ID, ID_VALUE);
      u_ahb.read(ADDRESS_TABLE + 32'(4 * 31), data, error);
      if (offset == 0 && data !== table_shadow[31])
        fail("a table write whose address phase met the AHB reset was carried out");
      if (error || (data !== 32'h2000_0000 + 32'(offset) && data !== table_shadow[31]))
        fail($sformatf("table entry 31 reads %h after an AHB reset at offset %0d", data, offset));
      table_shadow[31] = data;
    end
    check_table();

    // TAP reset in a shift, with queries running
    section("TAP reset in a shift, with queries running");
    u_tap.scan_ir(IR_BYPASS, captured);
    u_tap.clock(1'b1, 1'b0, unused);
    u_tap.clock(1'b0, 1'b0, unused);
    u_tap.clock(1'b0, 1'b0, unused);
    repeat (5) u_tap.clock(1'b0, 1'b1, unused);
    @(negedge tck);
    tms = 1'b0;
    tap_reset();
    tap_check_idcode(1'b0);
    wait_results(2, 40000);

    // core reset in each cycle of an AHB access
    section("core reset in each cycle of an AHB access");
    for (int offset = 0; offset <= 2 * ahb_transfer_cycles + 2; offset++) begin
      reset_during_ahb(offset, 1'b1, 30 + offset % 4, 32'h3000_0000 + 32'(offset));
      reset_during_ahb(offset, 1'b0, 30 + offset % 4, 32'd0);
    end
    check_table();

    // core reset in each cycle of a TAP map fetch
    section("core reset in each cycle of a TAP map fetch");
    for (int offset = 0; offset < 8; offset++)
      reset_during_tap(offset);

    // BIST start from the TAP while the core is in reset is dropped
    section("BIST start from the TAP while the core is in reset is dropped");
    u_tap.scan_ir(IR_BIST_START, captured);
    fork
      u_tap.scan_dr(1, 64'd1, data_out);
      begin
        repeat (2) @(posedge tck);
        #1;
        core_reset();
      end
    join
    u_tap.idle(10);
    ahb_read_check(ADDRESS_BIST_STATUS, 32'h0, 32'h3);

    // AHB access to the core while it is in reset, which also clears kv_base and the sticky errors
    section("AHB access to the core while it is in reset, which also clears kv_base and the sticky errors");
    results_done = 0;
    send_queries(8, 1);
    wait_results(1, 5000);
    ahb_read_check(ADDRESS_STATUS, 32'h1, 32'h0000_0103);
    ahb_write_check(ADDRESS_KV_BASE_LO, 32'hABCD_0040);
    ahb_write_check(ADDRESS_KV_BASE_HI, 32'h0000_0012);
    fork
      core_reset();
      begin
        #20;
        ahb_read_check(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b1);
      end
    join
    wait_core(40);
    ahb_read_check(ADDRESS_KV_BASE_LO, 32'h0);
    ahb_read_check(ADDRESS_KV_BASE_HI, 32'h0, 32'h0000_FFFF);
    ahb_read_check(ADDRESS_STATUS, 32'h0, 32'h0000_0103);

    // all resets together at their minimum lengths, in traffic
    section("all resets together at their minimum lengths, in traffic");
    results_done = 0;
    target_query = random_range(5, 7);
    target_beat = random_range(1, 8);
    send_queries(5, 3);
    wait (sending && send_index == target_query && send_beat == target_beat);
    #(0.1 + 0.2 * real'(target_beat));
    fork
      begin
        send_queue.delete();
        core_reset();
      end
      ahb_reset();
      tap_reset();
      u_ahb.read(ADDRESS_KV_BASE_LO, data, error);
    join_none
    #1;
    wait (ahb_hresetn === 1'b0);
    wait (ahb_hresetn === 1'b1);
    ahb_read_check(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b1);
    wait (trst_n === 1'b0);
    wait (trst_n === 1'b1);
    tap_check_idcode(1'b0);
    wait (core_rst_n === 1'b1);
    send_queries(5, 3);
    wait_results(3, 40000);
    ahb_read_check(ADDRESS_STATUS, 32'h0, 32'h0000_0103);
    check_table();
  endtask

  // BIST START AND THE QUERY PORT
  // The watch takes the cycle of each descriptor beat and the first cycle from watch_from on
  // with query_ready high. A rising edge reads the number of the cycle that it ends.
  int     watch_beat = 0;
  longint watch_descriptor = -1;
  longint watch_from = -1;
  longint watch_ready = -1;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      watch_beat = 0;
    end else begin
      if (query_valid && query_ready === 1'b1) begin
        if (watch_beat == 0)
          watch_descriptor = cycle;
        watch_beat = (watch_beat == 8) ? 0 : watch_beat + 1;
      end
      if (query_ready === 1'b1 && watch_from >= 0 && watch_ready < 0 && cycle >= watch_from)
        watch_ready = cycle;
    end
  end

  task automatic watch_clear();
    watch_descriptor = -1;
    watch_from = -1;
    watch_ready = -1;
  endtask

  function automatic string response_name(bit error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // Reads BIST_STATUS until RUNNING is clear. last_running is the cycle in which the last read
  // that showed RUNNING started, or -1 if none did.
  task automatic poll_running(output longint last_running, output logic [31:0] status);
    longint start;
    longint read_start;
    start = cycle;
    last_running = -1;
    forever begin
      read_start = cycle;
      ahb_read_value(ADDRESS_BIST_STATUS, status);
      if (!status[1])
        break;
      last_running = read_start;
      if (cycle - start > 60000) begin
        fail("BIST still running after 60,000 cycles");
        break;
      end
    end
  endtask

  // A run that started must have held the port from the start until DONE: query_ready low from
  // watch_from to the last read that showed RUNNING, and the descriptor taken after that read.
  task automatic check_held_run(string where, longint last_running, logic [31:0] status);
    if (last_running < 0) begin
      fail($sformatf("%s: BIST not running after the start, BIST_STATUS %h", where, status));
      return;
    end
    if (status[1:0] !== 2'b01)
      fail($sformatf("%s: BIST_STATUS %h after the run, expected DONE", where, status));
    if (watch_ready >= 0 && watch_ready <= last_running)
      fail($sformatf("%s: query_ready high in cycle %0d during BIST (held from %0d, RUNNING read in %0d)", where,
                     watch_ready, watch_from, last_running));
    if (watch_ready >= 0 && watch_ready - watch_from < MBIST_MIN_CYCLES - 64)
      fail($sformatf("%s: query_ready high in cycle %0d, sooner after the start than a BIST run can end", where,
                     watch_ready));
    if (watch_descriptor <= last_running)
      fail($sformatf("%s: descriptor taken in cycle %0d, before DONE (RUNNING read in %0d)", where,
                     watch_descriptor, last_running));
  endtask

  task automatic test_bist_query();
    bit          error;
    logic [31:0] status;
    logic [32:0] map;
    logic [63:0] data_out;
    logic [3:0]  captured;
    longint      last_running;
    longint      request_cycle;
    int          results_target;
    int          runs;
    int          refusals;
    watchdog_us = 90.0;
    load_case("bist_query");
    u_memory.latency_min = 20;
    u_memory.latency_max = 80;
    start_all();
    configure();

    // AHB-Lite start with a query waiting at the port
    section("AHB-Lite start with a query waiting at the port");
    watch_clear();
    u_ahb.write(ADDRESS_BIST_CTRL, 32'h1, error);
    watch_from = cycle;
    if (error)
      fail("BIST start with no query in flight answered with ERROR");
    send_queries(0, 1);
    poll_running(last_running, status);
    results_target = 1;
    wait_results(results_target, 20000);
    check_held_run("AHB-Lite start", last_running, status);
    ahb_read_check(ADDRESS_BIST_MAP, {1'b0, MAP_ALL_PASS});
    ahb_read_check(ADDRESS_STATUS, 32'h0, 32'h0000_0103);

    // The TAP raises its request at the rising edge of tck that leaves Update-DR, 36 core cycles
    // after the one that enters it. The descriptor is sent from 2 cycles before that edge to 4
    // after it, so that its beat is taken from before the core sees the start to after.
    section("TAP start against a descriptor beat, swept over the core edges");
    u_tap.scan_ir(IR_BIST_START, captured);
    runs = 0;
    refusals = 0;
    for (int offset = -2; offset <= 4; offset++) begin
      watch_clear();
      fork
        u_tap.scan_dr(1, 64'd1, data_out);
        begin
          @(negedge tck);
          repeat (5) @(posedge tck);
          repeat (36 + offset) @(posedge core_clk);
          send_queries(1, 1);
        end
        begin
          @(negedge tck);
          repeat (6) @(posedge tck);
          request_cycle = cycle;
          watch_from = cycle + 3;
        end
      join
      wait_core(20);
      poll_running(last_running, status);
      results_target++;
      wait_results(results_target, 20000);
      if (verbose && last_running >= 0)
        $display("%0d: TAP start at offset %0d: request in cycle %0d, descriptor in %0d, BIST ran", cycle, offset,
                 request_cycle, watch_descriptor);
      if (verbose && last_running < 0)
        $display("%0d: TAP start at offset %0d: request in cycle %0d, descriptor in %0d, start refused", cycle, offset,
                 request_cycle, watch_descriptor);
      if (last_running >= 0) begin
        runs++;
        check_held_run($sformatf("TAP start, offset %0d", offset), last_running, status);
        ahb_read_check(ADDRESS_BIST_MAP, {1'b0, MAP_ALL_PASS});
      end else begin
        refusals++;
        if (watch_descriptor > request_cycle + 3)
          fail($sformatf("TAP start at offset %0d dropped with no query in flight: request in cycle %0d, descriptor in %0d",
                         offset, request_cycle, watch_descriptor));
      end
    end
    if (runs == 0 || refusals == 0)
      fail($sformatf("TAP sweep: %0d runs and %0d refused starts, so it did not cross the descriptor", runs, refusals));
    tap_read_map(map, 1'b1);
    if (map !== {1'b0, 1'b1, MAP_ALL_PASS})
      fail($sformatf("TAP map after the sweep %h, expected 0ffffffff", map));

    // The address phase is taken at a rising edge of fabric_clk and the request raised at the next,
    // once the acknowledge of the access before has fallen.
    section("AHB-Lite start against a descriptor beat, swept over the core edges");
    runs = 0;
    refusals = 0;
    for (int offset = 1; offset <= 6; offset++) begin
      watch_clear();
      u_ahb.idle(8);
      fork
        u_ahb.write(ADDRESS_BIST_CTRL, 32'h1, error);
        begin
          @(negedge fabric_clk);
          @(posedge fabric_clk);
          repeat (offset) @(posedge core_clk);
          send_queries(1, 1);
        end
        begin
          @(negedge fabric_clk);
          repeat (2) @(posedge fabric_clk);
          request_cycle = cycle;
          watch_from = cycle + 3;
        end
      join
      poll_running(last_running, status);
      results_target++;
      wait_results(results_target, 20000);
      if (verbose)
        $display("%0d: AHB-Lite start at offset %0d: request in cycle %0d, descriptor in %0d, %s", cycle, offset,
                 request_cycle, watch_descriptor, response_name(error));
      if (!error) begin
        runs++;
        check_held_run($sformatf("AHB-Lite start, offset %0d", offset), last_running, status);
        ahb_read_check(ADDRESS_BIST_MAP, {1'b0, MAP_ALL_PASS});
      end else begin
        refusals++;
        if (last_running >= 0)
          fail($sformatf("AHB-Lite start at offset %0d answered with ERROR, but BIST ran", offset));
        if (watch_descriptor > request_cycle + 3)
          fail($sformatf("AHB-Lite start at offset %0d refused with no query in flight: request in cycle %0d, descriptor in %0d",
                         offset, request_cycle, watch_descriptor));
      end
    end
    if (runs == 0 || refusals == 0)
      fail($sformatf("AHB-Lite sweep: %0d runs and %0d refused starts, so it did not cross the descriptor", runs,
                     refusals));
    ahb_read_check(ADDRESS_STATUS, 32'h0, 32'h0000_0103);
  endtask

  // TAP START AGAINST A TABLE ACCESS
  // The last March C- element leaves pol 0 under the checkerboard: bit j of word a is a[0] ^ j[0].
  function automatic logic [31:0] table_after_bist(int index);
    return index[0] ? 32'h5555_5555 : 32'hAAAA_AAAA;
  endfunction

  task automatic test_bist_table();
    bit          error;
    bit          write;
    bit          full_run;
    int          index;
    int          phase_offset;
    int          table_errors;
    int          table_okays;
    logic [31:0] status;
    logic [31:0] entry_value;
    logic [31:0] data;
    logic [32:0] map;
    logic [63:0] data_out;
    logic [3:0]  captured;
    longint      done_cycle;
    longint      update_cycle;
    watchdog_us = 60.0;
    start_all(1'b0);

    section("BIST run before the sweep");
    ahb_write_check(ADDRESS_BIST_CTRL, 32'h1);
    poll_bist(done_cycle, 60000);
    ahb_read_check(ADDRESS_BIST_MAP, {1'b0, MAP_ALL_PASS});

    // The access is issued from 22 to 41 core cycles after the rising edge of tck that enters
    // Update-DR, so that its address phase lies from about 23 to 43 cycles after it. The TAP
    // raises its request 36 cycles after that edge. Runs that are not taken to DONE are cut
    // short by a core reset.
    section("TAP start against a table access, swept over the core cycles");
    u_tap.scan_ir(IR_BIST_START, captured);
    table_errors = 0;
    table_okays = 0;
    for (int delay = 22; delay < 42; delay++) begin
      index = 64 + delay;
      write = delay % 2 == 1;
      full_run = delay == 22 || delay == 32 || delay == 41;
      ahb_read_value(ADDRESS_TABLE + 32'(4 * index), entry_value);
      fork
        u_tap.scan_dr(1, 64'd1, data_out);
        begin
          @(negedge tck);
          repeat (5) @(posedge tck);
          update_cycle = cycle;
          repeat (delay) @(posedge core_clk);
          fork
            begin
              if (write)
                u_ahb.write(ADDRESS_TABLE + 32'(4 * index), 32'h1234_0000 + 32'(delay), error);
              else
                u_ahb.read(ADDRESS_TABLE + 32'(4 * index), data, error);
            end
            begin
              @(negedge fabric_clk);
              @(posedge fabric_clk);
              phase_offset = int'(cycle - update_cycle);
            end
          join
        end
      join
      wait_core(10);
      ahb_read_value(ADDRESS_BIST_STATUS, status);
      if (verbose)
        $display("%0d: table %s with its address phase %0d core cycles after Update-DR: %s, BIST_STATUS %h", cycle,
                 access_name(write), phase_offset, response_name(error), status);
      if (status[1:0] !== 2'b10)
        fail($sformatf("TAP start met by a table %s %0d core cycles after Update-DR: BIST_STATUS %h, expected RUNNING",
                       access_name(write), phase_offset, status));
      if (!error && !write && data !== entry_value)
        fail($sformatf("table read met by a BIST start ended OKAY with %h, expected %h", data, entry_value));
      if (error)
        table_errors++;
      else
        table_okays++;
      if (full_run && status[1]) begin
        poll_bist(done_cycle, 60000);
        ahb_read_check(ADDRESS_BIST_MAP, {1'b0, MAP_ALL_PASS});
        ahb_read_check(ADDRESS_TABLE + 32'(4 * index), table_after_bist(index));
        tap_read_map(map, 1'b1);
        if (map !== {1'b0, 1'b1, MAP_ALL_PASS})
          fail($sformatf("TAP map after a run met by a table access %h, expected 0ffffffff", map));
        u_tap.scan_ir(IR_BIST_START, captured);
      end else begin
        core_reset(200.0);
        wait_core(20);
        u_tap.idle(4);
      end
    end
    $display("table accesses met by a TAP start: %0d OKAY, %0d ERROR", table_okays, table_errors);
  endtask

  // TRST_N WITH TCK STOPPED
  task automatic tdo_low_for(int ns, string where);
    repeat (ns) begin
      #1;
      if (tdo !== 1'b0) begin
        fail($sformatf("tdo %b %s", tdo, where));
        break;
      end
    end
  endtask

  task automatic test_trst_stopped();
    logic unused;

    // tck stands at 0 from power-up, and trst_n is released and pulsed
    section("trst_n pulsed at power-up with tck stopped");
    force tck = 1'b0;
    #10;
    trst_n = 1'b1;
    #20;
    trst_n = 1'b0;
    tdo_low_for(80, "with trst_n low at power-up, tck stopped");
    trst_n = 1'b1;
    tdo_low_for(200, "after trst_n at power-up, tck stopped");
    release tck;
    start_all(1'b0);

    // IDCODE bit 0 is 1, so tdo is 1 from the first falling edge in Shift-DR
    section("trst_n in Shift-DR with tck stopped");
    tap_check_idcode(1'b1);
    u_tap.clock(1'b1, 1'b0, unused);
    u_tap.clock(1'b0, 1'b0, unused);
    u_tap.clock(1'b0, 1'b0, unused);
    @(negedge tck);
    #1;
    force tck = 1'b0;
    if (tdo !== 1'b1)
      fail($sformatf("tdo %b in Shift-DR with IDCODE bit 0 at the output, expected 1", tdo));
    #100;
    trst_n = 1'b0;
    tdo_low_for(80, "with trst_n low in Shift-DR, tck stopped");
    trst_n = 1'b1;
    tdo_low_for(200, "after trst_n in Shift-DR, tck stopped");
    release tck;
    tap_check_idcode(1'b0);
    tap_check_idcode(1'b1);
  endtask

endmodule
