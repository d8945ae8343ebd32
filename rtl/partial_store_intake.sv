// Packs one partition's partial beats into partial store words.
module partial_store_intake (
  input  logic         core_clk,
  input  logic         rst_n,

  // PARTIAL BUS
  input  logic         part_valid,
  input  logic         part_last,
  input  logic         part_err,
  input  logic [3:0]   part_tag,
  input  logic [63:0]  part_data,

  // PAIR TO THE TAG REGISTERS
  output logic         pair_request,
  output logic [3:0]   pair_tag,
  output logic [63:0]  pair_data,     // {r, m}, valid while pair_request
  input  logic         pair_grant,

  // WORD TO THE STORE
  output logic         write_request,
  output logic [7:0]   write_addr,
  output logic [255:0] write_data,
  output logic         write_final,   // last word of the partial
  output logic         write_error,
  input  logic         write_grant
);

  logic [6:0]  beat;                  // 0 is the pair beat
  logic [5:0]  index;
  logic [1:0]  position;
  logic [3:0]  word;
  logic        data_beat;
  logic        error_seen;

  logic [63:0] slot0_even;
  logic [63:0] slot0_odd;
  logic [63:0] slot1;
  logic [63:0] slot2;
  logic [63:0] slot3;
  logic [3:0]  write_tag;
  logic [3:0]  write_word;

  assign index     = beat[5:0] - 6'd1;
  assign position  = index[1:0];
  assign word      = index[5:2];
  assign data_beat = beat != 7'd0;

  // BEAT COUNT
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (part_valid) begin
      if (part_last) begin
        beat <= '0;
      end else begin
        beat <= beat + 7'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      error_seen <= 1'b0;
    end else if (part_valid) begin
      error_seen <= (part_err | error_seen) & ~part_last;
    end
  end

  // PAIR BEAT
  // The pair waits in slot 3, which the partial's fourth data beat takes 8
  // cycles later. The pair port serves the four partitions in at most 4.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pair_request <= 1'b0;
    end else if (part_valid && !data_beat) begin
      pair_request <= 1'b1;
    end else if (pair_grant) begin
      pair_request <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (part_valid && !data_beat) begin
      pair_tag <= part_tag;
    end
  end

  assign pair_data = slot3;

  // WORD SLOTS
  // Position 0 has two slots by word parity. The first beat of the next word
  // can land 2 cycles after a word completes, while that word may wait up to
  // 4 cycles for the store behind the other partitions.
  always_ff @(posedge core_clk) begin
    if (part_valid && data_beat) begin
      case (position)
        2'd0: begin
          if (word[0]) begin
            slot0_odd <= part_data;
          end else begin
            slot0_even <= part_data;
          end
        end
        2'd1: slot1 <= part_data;
        2'd2: slot2 <= part_data;
        default: slot3 <= part_data;
      endcase
    end else if (part_valid) begin
      slot3 <= part_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_request <= 1'b0;
    end else if (part_valid && data_beat && position == 2'd3) begin
      write_request <= 1'b1;
    end else if (write_grant) begin
      write_request <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (part_valid && data_beat && position == 2'd3) begin
      write_tag   <= part_tag;
      write_word  <= word;
      write_final <= part_last;
      write_error <= part_err | error_seen;
    end
  end

  assign write_addr = {write_tag + 4'd4, write_word};
  assign write_data = {slot3, slot2, slot1, write_word[0] ? slot0_odd : slot0_even};

  // BUS RULES
  assert property (@(posedge core_clk) !rst_n || !(part_valid && data_beat && position == 2'd3 && write_request && !write_grant))
    else $error("partial word completed while the previous one still waits for the store");
  assert property (@(posedge core_clk) !rst_n || !(part_valid && !data_beat && pair_request && !pair_grant))
    else $error("pair beat arrived while the previous pair still waits");
  assert property (@(posedge core_clk) !rst_n || !(part_valid && !data_beat && write_request && !write_grant))
    else $error("pair beat arrived while the last word of the previous partial still waits");
  assert property (@(posedge core_clk) !rst_n || !(part_valid && data_beat && position == 2'd3 && pair_request && !pair_grant))
    else $error("partial word completed while its pair still waits");
  assert property (@(posedge core_clk) disable iff (!rst_n) !part_valid || part_last == (beat == 7'd64))
    else $error("partial is not 65 beats long");

endmodule
