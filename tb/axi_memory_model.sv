`timescale 1ns/1ps

module axi_memory_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [47:0]  araddr,
  input  logic [1:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  output logic         rvalid,
  input  logic         rready,
  output logic [511:0] rdata,
  output logic [1:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  // SETTINGS
  logic [47:0] kv_base;
  logic [31:0] seed;
  int          latency_min = 20;
  int          latency_max = 100;
  int          hold_every = 0;          // cycles between held windows, 0 for none
  int          hold_length = 0;
  int          stall_percent = 0;       // chance of a gap before a return
  int          arready_percent = 100;
  int          delay_extra = 600;       // added latency for delayed pages
  int          check_pages = 1;

  localparam int FAULT_SLVERR = 0;
  localparam int FAULT_DECERR = 1;
  localparam int FAULT_RID = 2;
  localparam int FAULT_RLAST = 3;

  // Page contents other than the random fill: {delay, v, v0, k}
  logic [48:0] const_page [longint];
  int          fault_kind [longint];
  bit          known_page [longint];
  logic [511:0] override_data [longint]; // lanes set on top of the fill, by beat address
  logic [511:0] override_mask [longint];

  // STATISTICS
  longint      cycle = 0;
  longint      first_beat_cycle = -1;
  longint      last_beat_cycle = -1;
  longint      beats = 0;
  longint      requests = 0;
  int          max_outstanding = 0;
  longint      stalled_returns = 0;     // cycles with rvalid high and rready low
  longint      full_cycles = 0;         // cycles with 256 reads outstanding
  int          errors = 0;
  logic [31:0] random_state = 32'h2545F491;

  // OUTSTANDING READS
  logic [47:0] pending_address [$];
  longint      pending_time [$];
  longint      pending_issue [$];
  bit          ar_stalled;
  logic [47:0] ar_stalled_address;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  function automatic logic [31:0] fmix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [15:0] shape_bf16(logic [15:0] r);
    logic [7:0] exponent;
    exponent = 8'd121 + {5'd0, r[10:8]};
    return {r[15], exponent, r[6:0]};
  endfunction

  function automatic logic [34:0] page_of(logic [47:0] address);
    logic [47:0] offset;
    offset = address - kv_base;
    return offset[47:13];
  endfunction

  function automatic logic [511:0] beat_data(logic [47:0] address);
    logic [511:0] beat;
    logic [47:0]  offset;
    logic [47:0]  key;
    logic [31:0]  salt;
    logic [31:0]  h;
    logic [48:0]  fill;
    longint       page;
    offset = address - kv_base;
    page = longint'(offset[47:13]);
    if (const_page.exists(page)) begin
      fill = const_page[page];
      for (int i = 0; i < 32; i++) begin
        if (offset[12] == 1'b0)
          beat[16*i +: 16] = fill[15:0];
        else if (i == 0 && offset[7:6] == 2'd0)
          beat[16*i +: 16] = fill[31:16];
        else
          beat[16*i +: 16] = fill[47:32];
      end
    end else begin
      salt = fmix32(seed ^ {22'd0, address[47:38]});
      for (int w = 0; w < 16; w++) begin
        key = {6'd0, address[47:6]} * 48'd16 + 48'(w);
        h = fmix32(key[31:0] ^ salt);
        beat[32*w +: 32] = {shape_bf16(h[31:16]), shape_bf16(h[15:0])};
      end
    end
    if (override_mask.exists(longint'(address)))
      beat = beat & ~override_mask[longint'(address)] | override_data[longint'(address)];
    return beat;
  endfunction

  // CONFIGURATION
  function automatic void add_const_page(logic [31:0] page, logic [15:0] k_value, logic [15:0] v0_value,
                                         logic [15:0] v_value, bit delay);
    const_page[longint'(page)] = {delay, v_value, v0_value, k_value};
  endfunction

  function automatic void add_fault(logic [47:0] address, int kind);
    fault_kind[longint'(address)] = kind;
  endfunction

  function automatic void add_override(logic [47:0] address, int lane, int count, logic [15:0] value);
    longint key;
    key = longint'(address);
    if (!override_mask.exists(key)) begin
      override_mask[key] = '0;
      override_data[key] = '0;
    end
    for (int i = lane; i < lane + count && i < 32; i++) begin
      override_mask[key][16*i +: 16] = 16'hFFFF;
      override_data[key][16*i +: 16] = value;
    end
  endfunction

  function automatic void add_known_page(logic [31:0] page);
    known_page[longint'(page)] = 1'b1;
  endfunction

  function automatic void clear_statistics();
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    beats = 0;
    requests = 0;
    stalled_returns = 0;
    full_cycles = 0;
  endfunction

  function automatic bit holding();
    if (hold_every == 0)
      return 1'b0;
    return (cycle % longint'(hold_every)) < longint'(hold_length);
  endfunction

  // READ PORT
  always @(posedge clk) begin
    bit           present;
    logic [47:0]  address;
    longint       page;
    int           latency;
    cycle <= cycle + 1;
    if (!rst_n) begin
      pending_address.delete();
      pending_time.delete();
      pending_issue.delete();
      rvalid <= 1'b0;
      arready <= 1'b0;
      rlast <= 1'b0;
      ar_stalled = 1'b0;
    end else begin
      present = !rvalid;
      if (rvalid && !rready)
        stalled_returns++;
      if (pending_address.size() >= 256)
        full_cycles++;

      // returns
      if (rvalid && rready) begin
        void'(pending_address.pop_front());
        void'(pending_time.pop_front());
        void'(pending_issue.pop_front());
        if (first_beat_cycle < 0)
          first_beat_cycle = cycle;
        last_beat_cycle = cycle;
        beats++;
        present = 1'b1;
      end

      // address checks
      if (ar_stalled && !(arvalid && araddr == ar_stalled_address)) begin
        $display("AXI ERROR cycle %0d: arvalid dropped or address changed before arready", cycle);
        errors++;
      end
      ar_stalled = arvalid && !arready;
      ar_stalled_address = araddr;
      if (arvalid && arready) begin
        if (arid != 2'd0 || arlen != 8'd0 || arsize != 3'b110 || arburst != 2'b01 || arcache != 4'b0011
            || arprot != 3'b000 || araddr[5:0] != 6'd0) begin
          $display("AXI ERROR cycle %0d: bad read attributes addr %h id %0d len %0d size %0d burst %0d cache %0d prot %0d",
                   cycle, araddr, arid, arlen, arsize, arburst, arcache, arprot);
          errors++;
        end
        page = longint'(page_of(araddr));
        if (check_pages != 0 && !known_page.exists(page)) begin
          if (errors < 20)
            $display("AXI ERROR cycle %0d: read of %h is in no block-table page", cycle, araddr);
          errors++;
        end
        latency = random_range(latency_min, latency_max);
        if (const_page.exists(page) && const_page[page][48])
          latency += delay_extra;
        pending_address.push_back(araddr);
        pending_time.push_back(cycle + longint'(latency));
        pending_issue.push_back(cycle);
        requests++;
        if (pending_address.size() > max_outstanding)
          max_outstanding = pending_address.size();
        if (pending_address.size() > 256) begin
          $display("AXI ERROR cycle %0d: more than 256 reads outstanding", cycle);
          errors++;
        end
      end
      arready <= chance(arready_percent);

      // next return in issue order
      if (present) begin
        // A held window never stretches a read past latency_max, so holds only bunch the returns.
        if (pending_address.size() > 0 && pending_time[0] <= cycle
            && (!holding() || cycle - pending_issue[0] >= longint'(latency_max)) && !chance(stall_percent)) begin
          address = pending_address[0];
          rvalid <= 1'b1;
          rdata <= beat_data(address);
          rid <= 2'd0;
          rresp <= 2'b00;
          rlast <= 1'b1;
          if (fault_kind.exists(longint'(address))) begin
            case (fault_kind[longint'(address)])
              FAULT_SLVERR: rresp <= 2'b10;
              FAULT_DECERR: rresp <= 2'b11;
              FAULT_RID:    rid <= 2'd1;
              default:      rlast <= 1'b0;
            endcase
          end
        end else begin
          rvalid <= 1'b0;
        end
      end
    end
  end

endmodule
