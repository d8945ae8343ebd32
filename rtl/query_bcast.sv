// Query row broadcast along the north band, one 64-bit word every other cycle.
module query_bcast (
  input  logic         core_clk,
  input  logic         rst_n,

  // row beats
  input  logic         row_valid,
  output logic         row_ready,
  input  logic [1:0]   row_qslot,
  input  logic [2:0]   row_beat,
  input  logic [255:0] row_data,

  // row sent
  output logic         row_done,
  output logic [1:0]   row_done_qslot,

  // per partition, one pitch stage each
  output logic [3:0]   qry_valid,
  output logic [7:0]   qry_slot,
  output logic [19:0]  qry_addr,
  output logic [255:0] qry_data
);

  logic         beat_valid;
  logic [1:0]   beat_qslot;
  logic [2:0]   beat_index;
  logic [255:0] beat_data;
  logic [1:0]   word;
  logic         spacer;
  logic         send;

  logic         out_valid;
  logic [1:0]   out_slot;
  logic [4:0]   out_addr;
  logic [63:0]  out_data;
  logic [3:0]   tap_valid;
  logic [283:0] tap_data;

  assign row_ready = ~beat_valid;
  assign send      = beat_valid & ~spacer;

  // WORD SEQUENCE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      spacer     <= 1'b0;
      out_valid  <= 1'b0;
      row_done   <= 1'b0;
    end else begin
      spacer    <= send;
      out_valid <= send;
      row_done  <= send & (word == 2'd3) & (beat_index == 3'd7);
      if (row_valid && row_ready)
        beat_valid <= 1'b1;
      else if (send && word == 2'd3)
        beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (row_valid && row_ready) begin
      beat_qslot <= row_qslot;
      beat_index <= row_beat;
      beat_data  <= row_data;
      word       <= 2'd0;
    end else if (send) begin
      word <= word + 2'd1;
    end
  end

  // SOURCE REGISTER
  always_ff @(posedge core_clk) begin
    if (send) begin
      out_slot       <= beat_qslot;
      out_addr       <= {beat_index, word};
      out_data       <= beat_data[64*word +: 64];
      row_done_qslot <= beat_qslot;
    end
  end

  // NORTH BAND STAGES
  pipe_chain #(
    .WIDTH (71),
    .TAPS  (4)
  ) u_chain (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .valid_in  (out_valid),
    .data_in   ({out_slot, out_addr, out_data}),
    .valid_out (tap_valid),
    .data_out  (tap_data)
  );

  assign qry_valid = tap_valid;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      qry_slot[2*p +: 2]  = tap_data[71*p + 69 +: 2];
      qry_addr[5*p +: 5]  = tap_data[71*p + 64 +: 5];
      qry_data[64*p +: 64] = tap_data[71*p +: 64];
    end
  end

endmodule
