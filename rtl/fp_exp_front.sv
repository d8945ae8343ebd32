// Front of the FP32 exponential: scale by log2(e), fixed point and table, up to the interpolation.
module fp_exp_front #(
  parameter bit LOOKUP_STAGE = 1'b0     // registers the table index, 5 cycles instead of 4
) (
  input  logic        clk,
  input  logic [31:0] x,
  output logic [22:0] base_q,
  output logic [16:0] slope_q,
  output logic [15:0] step_q,
  output logic [7:0]  biased_q,
  output logic        is_nan_q,
  output logic        overflow_q,
  output logic        underflow_q
);

  // SCALE BY LOG2(E)
  logic [31:0] scaled;

  fp32_mul scale (
    .clk,
    .a(x),
    .b(attn_pkg::F32_LOG2E),
    .product(scaled)
  );

  // FIXED POINT
  logic        sign;
  logic [7:0]  exponent;
  logic [23:0] mant;
  logic        is_nan, too_large;
  logic [4:0]  shift;
  logic [53:0] shifted;
  logic [29:0] magnitude;

  assign sign      = scaled[31];
  assign exponent  = scaled[30:23];
  assign mant      = {exponent != 8'd0, scaled[22:0]};
  assign is_nan    = exponent == 8'hFF && scaled[22:0] != 23'd0;
  assign too_large = exponent >= 8'd134;
  assign shift     = 5'(exponent - 8'd103);
  assign shifted   = exponent >= 8'd103 ? {30'd0, mant} << shift : 54'd0;
  assign magnitude = shifted[53:24];

  // EXACTNESS
  // A shift that drops set bits makes the floor of a negative value one
  // lower. The test compares trailing zeros with the shift, which keeps it
  // off the shifter path.
  logic [31:0] mant_reversed;
  logic [5:0]  trailing_zeros;
  logic        exact;

  always_comb begin
    for (int i = 0; i < 24; i++) mant_reversed[31-i] = mant[i];
    mant_reversed[7:0] = 8'hFF;
  end

  fp_leading_zeros #(.WIDTH(32)) count_zeros (
    .value(mant_reversed),
    .count(trailing_zeros)
  );

  assign exact = exponent == 8'd0 || exponent >= 8'd127 || {2'b00, trailing_zeros} >= 8'd127 - exponent;

  // INTEGER AND FRACTION
  // A negative value is the complement of the magnitude plus one when
  // exact. The one is added to the step here, and when it carries into the
  // table index the step is zero and only the next base is needed.
  logic [15:0] step;
  logic        use_next;
  logic [7:0]  whole;
  logic        overflow, underflow;

  assign step      = sign ? ~magnitude[15:0] + 16'(exact) : magnitude[15:0];
  assign use_next  = sign && exact && magnitude[15:0] == 16'd0;
  assign whole     = sign ? ~{1'b0, magnitude[29:23]} + 8'(exact && magnitude[22:0] == 23'd0)
                          : {1'b0, magnitude[29:23]};
  assign overflow  = !sign && too_large;
  assign underflow = sign && (too_large || $signed(whole) < -8'sd126);

  // LOOKUP STAGE
  // With LOOKUP_STAGE the table is read in a stage of its own, so the wide
  // decode of the index does not follow the fixed-point shift. The index is
  // complemented after the register, which keeps synthesis from moving the
  // register behind the table.
  logic [15:0] lookup_step;
  logic        lookup_sign;
  logic [6:0]  lookup_fraction;
  logic [6:0]  index;
  logic        lookup_next;
  logic [7:0]  lookup_whole;
  logic        lookup_nan, lookup_overflow, lookup_underflow;

  if (LOOKUP_STAGE) begin : g_lookup_stage
    always_ff @(posedge clk) begin
      lookup_step      <= step;
      lookup_sign      <= sign;
      lookup_fraction  <= magnitude[22:16];
      lookup_next      <= use_next;
      lookup_whole     <= whole;
      lookup_nan       <= is_nan;
      lookup_overflow  <= overflow;
      lookup_underflow <= underflow;
    end
  end else begin : g_lookup_direct
    assign lookup_step      = step;
    assign lookup_sign      = sign;
    assign lookup_fraction  = magnitude[22:16];
    assign lookup_next      = use_next;
    assign lookup_whole     = whole;
    assign lookup_nan       = is_nan;
    assign lookup_overflow  = overflow;
    assign lookup_underflow = underflow;
  end

  // TABLE LOOKUP
  // Without the lookup stage the table holds the next base beside each
  // entry, so the index carry needs no adder ahead of the table. With it the
  // carry is added into the index, and a step of zero makes the slope unused.
  logic [22:0] table_base;
  logic signed [17:0] table_slope;

  if (LOOKUP_STAGE) begin : g_carried_index
    assign index = (lookup_sign ? ~lookup_fraction : lookup_fraction) + 7'(lookup_next);

    fp_exp_base_table exp_table (
      .index,
      .base(table_base),
      .slope(table_slope)
    );
  end else begin : g_next_base
    logic [22:0] entry_base, entry_next_base;

    assign index = lookup_sign ? ~lookup_fraction : lookup_fraction;

    fp_exp_table exp_table (
      .index,
      .base(entry_base),
      .slope(table_slope),
      .next_base(entry_next_base)
    );

    assign table_base = lookup_next ? entry_next_base : entry_base;
  end

  // TABLE REGISTERS
  always_ff @(posedge clk) begin
    base_q      <= table_base;
    slope_q     <= table_slope[16:0];
    step_q      <= lookup_step;
    biased_q    <= lookup_whole + 8'd127;
    is_nan_q    <= lookup_nan;
    overflow_q  <= lookup_overflow;
    underflow_q <= lookup_underflow;
  end

endmodule
