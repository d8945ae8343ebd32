// Vector testbench for the FP units, compared bit for bit with the model.
module fp_tb;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // UNITS UNDER TEST
  logic [31:0] add_a, add_b, add_sum;
  logic        add_subtract;
  logic [31:0] mul_a, mul_b, mul_product;
  logic [15:0] bf16_a, bf16_b;
  logic [31:0] bf16_product;
  logic [31:0] max_a, max_b, max_result;

  fp32_add add_unit (.clk, .a(add_a), .b(add_b), .subtract(add_subtract), .sum(add_sum));
  fp32_mul mul_unit (.clk, .a(mul_a), .b(mul_b), .product(mul_product));
  bf16_mul bf16_unit (.clk, .a(bf16_a), .b(bf16_b), .product(bf16_product));
  fp32_max max_unit (.a(max_a), .b(max_b), .max(max_result));

  logic [31:0] bf16_in;
  logic [15:0] bf16_result;
  logic [31:0] exp_x, exp_result;
  logic [31:0] ln_x, ln_result;
  logic [31:0] table_x, table_result;
  logic        table_log_add;
  logic        shared_table;       // exp vectors go to the shared table unit
  logic        rst_n;
  logic        recip_start, recip_done;
  logic [31:0] recip_x, recip_result;

  localparam int RECIP_CYCLES = 26;   // start in cycle 0, done in cycle 26

  fp32_to_bf16 convert_unit (.a(bf16_in), .result(bf16_result));
  fp32_exp exp_unit (.clk, .x(exp_x), .result(exp_result));
  fp32_ln ln_unit (.clk, .x(ln_x), .result(ln_result));
  fp32_exp_lnadd table_unit (.clk, .x(table_x), .log_add(table_log_add), .result(table_result));
  fp32_recip recip_unit (.clk, .rst_n, .start(recip_start), .x(recip_x), .done(recip_done), .result(recip_result));

  // VECTOR FILES
  typedef logic [31:0] fields_t [4];

  string   case_folder;
  fields_t vectors[$];
  int      total_errors = 0;

  task automatic load(input string unit);
    int      file;
    int      found;
    string   line;
    fields_t row;

    vectors.delete();
    file = $fopen({case_folder, "/", unit, ".txt"}, "r");
    if (file == 0) $fatal(1, "cannot open vectors of %s", unit);
    while ($fgets(line, file) > 0) begin
      if (line.substr(0, 1) == "//") continue;
      row = '{default: '0};
      found = $sscanf(line, "%h %h %h %h", row[0], row[1], row[2], row[3]);
      if (found < 2) found = $sscanf(line, "%h %h %h", row[0], row[1], row[2]);
      if (found < 2) found = $sscanf(line, "%h %h", row[0], row[1]);
      if (found >= 2) vectors.push_back(row);
    end
    $fclose(file);
  endtask

  // COMPARE
  int errors;

  task automatic check(input string unit, input int index, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      errors++;
      if (errors <= 10)
        $display("%s vector %0d (%h %h %h): got %h, expected %h", unit, index,
                 vectors[index][0], vectors[index][1], vectors[index][2], got, want);
    end
  endtask

  task automatic report(input string unit);
    $display("%-13s %6d vectors, %0d mismatches", unit, vectors.size(), errors);
    total_errors += errors;
  endtask

  // STREAMED UNITS
  // A vector is applied at each falling edge and its result is checked
  // LATENCY falling edges later, so every pipeline stage holds a different
  // vector.
  function automatic void apply(input string unit, input fields_t row);
    case (unit)
      "fp32_add": begin
        add_a        = row[0];
        add_b        = row[1];
        add_subtract = row[2][0];
      end
      "fp32_mul": begin
        mul_a = row[0];
        mul_b = row[1];
      end
      "bf16_mul": begin
        bf16_a = row[0][15:0];
        bf16_b = row[1][15:0];
      end
      "fp32_max": begin
        max_a = row[0];
        max_b = row[1];
      end
      "fp32_to_bf16": bf16_in = row[0];
      "fp32_exp": begin
        exp_x         = row[0];
        table_x       = row[0];
        table_log_add = 1'b0;
      end
      "fp32_ln": ln_x = row[0];
      "fp32_lnadd": begin
        table_x       = row[0];
        table_log_add = 1'b1;
      end
      default: $fatal(1, "no unit %s", unit);
    endcase
  endfunction

  function automatic logic [31:0] observed(input string unit);
    case (unit)
      "fp32_add": return add_sum;
      "fp32_mul": return mul_product;
      "bf16_mul": return bf16_product;
      "fp32_max": return max_result;
      "fp32_to_bf16": return {16'd0, bf16_result};
      "fp32_exp": return shared_table ? table_result : exp_result;
      "fp32_ln": return ln_result;
      "fp32_lnadd": return table_result;
      default: return 'x;
    endcase
  endfunction

  task automatic run_stream(input string unit, input int latency, input int expected_field);
    load(unit);
    errors = 0;
    for (int cycle = 0; cycle < vectors.size() + latency; cycle++) begin
      @(negedge clk);
      if (cycle < vectors.size()) apply(unit, vectors[cycle]);
      if (latency == 0) #1;
      if (cycle >= latency)
        check(unit, cycle - latency, observed(unit), vectors[cycle-latency][expected_field]);
    end
    report(unit);
  endtask

  // SHARED TABLE UNIT
  // Exp and log-add arguments are mixed in one stream. An exp argument given
  // 4 cycles before a log-add argument has no result and is not checked.
  task automatic run_mixed(input int count);
    fields_t     exp_rows[$];
    fields_t     lnadd_rows[$];
    bit          log_add[];
    int          row[];
    int          exp_next;
    int          lnadd_next;
    int          checked;
    bit          expected;
    logic [31:0] want;

    load("fp32_exp");
    exp_rows = vectors;
    load("fp32_lnadd");
    lnadd_rows = vectors;
    log_add    = new[count];
    row        = new[count];
    errors     = 0;
    checked    = 0;
    exp_next   = 0;
    lnadd_next = 0;
    for (int cycle = 0; cycle < count + 7; cycle++) begin
      @(negedge clk);
      table_log_add = 1'b0;
      if (cycle < count) begin
        log_add[cycle] = cycle % 7 == 0 || cycle % 11 == 3 || cycle % 13 == 5;
        if (log_add[cycle]) begin
          row[cycle] = lnadd_next++ % lnadd_rows.size();
          table_x    = lnadd_rows[row[cycle]][0];
        end else begin
          row[cycle] = exp_next++ % exp_rows.size();
          table_x    = exp_rows[row[cycle]][0];
        end
        table_log_add = log_add[cycle];
      end
      expected = 1'b0;
      if (cycle >= 3 && cycle - 3 < count && log_add[cycle-3]) begin
        expected = 1'b1;
        want     = lnadd_rows[row[cycle-3]][1];
      end else if (cycle >= 7 && cycle - 7 < count && !log_add[cycle-7]) begin
        expected = 1'b1;
        want     = exp_rows[row[cycle-7]][1];
      end
      if (expected) begin
        checked++;
        if (table_result !== want) begin
          errors++;
          if (errors <= 10) $display("fp32_exp_lnadd cycle %0d: got %h, expected %h", cycle, table_result, want);
        end
      end
    end
    $display("%-13s %6d mixed results, %0d mismatches", "exp and lnadd", checked, errors);
    total_errors += errors;
  endtask

  // RECIPROCAL
  // Operations are started back to back, and every fourth one is started
  // again early to check that a new start abandons the one in progress.
  task automatic run_recip();
    int cycles;

    load("fp32_recip");
    errors = 0;
    recip_start = 1'b0;
    for (int index = 0; index < vectors.size(); index++) begin
      if (index % 4 == 3) begin
        @(negedge clk);
        recip_x     = ~vectors[index][0];
        recip_start = 1'b1;
        repeat (1 + index % 7) begin
          @(negedge clk);
          recip_start = 1'b0;
          if (recip_done) begin
            errors++;
            $display("fp32_recip vector %0d: done from an abandoned start", index);
          end
        end
      end
      @(negedge clk);
      recip_x     = vectors[index][0];
      recip_start = 1'b1;
      cycles      = 0;
      do begin
        @(negedge clk);
        recip_start = 1'b0;
        recip_x     = 'x;
        cycles++;
      end while (!recip_done && cycles < 40);
      if (cycles != RECIP_CYCLES) begin
        errors++;
        if (errors <= 10) $display("fp32_recip vector %0d: done after %0d cycles", index, cycles);
      end
      check("fp32_recip", index, recip_result, vectors[index][1]);
      @(negedge clk);
      if (recip_done) begin
        errors++;
        $display("fp32_recip vector %0d: done longer than one cycle", index);
      end
      check("fp32_recip", index, recip_result, vectors[index][1]);
    end
    report("fp32_recip");
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases/fp";
    rst_n       = 1'b0;
    recip_start = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    run_stream("fp32_add", 2, 3);
    run_stream("fp32_mul", 3, 2);
    run_stream("bf16_mul", 2, 2);
    run_stream("fp32_max", 0, 2);
    run_stream("fp32_to_bf16", 0, 1);
    shared_table = 1'b0;
    run_stream("fp32_exp", 6, 1);
    shared_table = 1'b1;
    run_stream("fp32_exp", 7, 1);
    run_stream("fp32_lnadd", 3, 1);
    run_mixed(20000);
    run_stream("fp32_ln", 6, 1);
    run_recip();
    if (total_errors != 0) $fatal(1, "%0d mismatches", total_errors);
    $display("all FP vectors match");
    $finish;
  end

endmodule
