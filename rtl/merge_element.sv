// Streams a partial through the running row, one FP32 element every 2 cycles.
module merge_element (
  input  logic         core_clk,
  input  logic         merge_clk,          // gated, runs while busy or start
  input  logic         rst_n,

  // PARTIAL TO MERGE
  input  logic         start,
  input  logic [3:0]   start_tag,
  input  logic [1:0]   start_qslot,
  input  logic         start_copy,         // first partial: copied, no arithmetic
  input  logic         start_last,
  input  logic [31:0]  start_scale_run,
  input  logic [31:0]  start_scale_part,
  output logic         ready,

  // STORE PORT
  output logic         read_request,
  output logic [7:0]   read_addr,
  input  logic         read_grant,
  input  logic [255:0] read_data,
  output logic         write_request,
  output logic [7:0]   write_addr,
  output logic [255:0] write_data,
  input  logic         write_grant,

  output logic         tag_free,           // last word of the partial slot was read
  output logic         row_done,           // last word of a query's row was written
  output logic [1:0]   row_done_slot,
  output logic         busy
);

  localparam int PIPE = 6;                 // multiply 3 and 1 behind it, add 2

  // FETCH CONTEXT
  logic        fetch_valid;
  logic [3:0]  fetch_tag;
  logic [1:0]  fetch_qslot;
  logic        fetch_copy;
  logic        fetch_last;
  logic [3:0]  fetch_word;
  logic        fetch_part_done;
  logic [31:0] fetch_scale_run;
  logic [31:0] fetch_scale_part;
  logic        want_part;
  logic        want_run;
  logic        word_fetched;

  // RETURNING READ
  logic        return_valid;
  logic        return_run;

  // NEXT WORD
  logic         next_part_full;
  logic         next_run_full;
  logic         next_ready;
  logic [255:0] next_part;
  logic [255:0] next_run;
  logic [3:0]   next_word;
  logic [1:0]   next_qslot;
  logic         next_copy;
  logic         next_last;
  logic         next_move;

  // CURRENT WORD
  logic         current_valid;
  logic [2:0]   current_index;
  logic [255:0] current_part;
  logic [255:0] current_run;
  logic [3:0]   current_word;
  logic [1:0]   current_qslot;
  logic         current_copy;
  logic         current_last;
  logic [31:0]  current_scale_run;
  logic [31:0]  current_scale_part;
  logic         issue;
  logic         issue_gap;
  logic         word_end;
  logic         copy_move;

  // ELEMENT PIPELINE
  logic [31:0]  multiply_a;
  logic [31:0]  multiply_b;
  logic [31:0]  product;
  logic [31:0]  run_product;
  logic [31:0]  element_sum;
  logic [PIPE-1:0] pipe_valid;
  logic [PIPE-1:0] pipe_word_end;
  logic [3:0]   pipe_word [PIPE];
  logic [1:0]   pipe_qslot [PIPE];
  logic [PIPE-1:0] pipe_final;
  logic [4:0]   outstanding;               // issued elements not yet written

  // COLLECTOR AND HOLDING WORD
  logic         collect_full;
  logic [255:0] collect_data;
  logic [3:0]   collect_word;
  logic [1:0]   collect_qslot;
  logic         collect_final;
  logic         collect_move;
  logic         hold_valid;
  logic         hold_element;
  logic [255:0] hold_data;
  logic [3:0]   hold_word;
  logic [1:0]   hold_qslot;
  logic         hold_final;

  // FETCH
  assign ready     = !fetch_valid;
  // A read may be granted only if its half of the next word is empty in the
  // cycle its data returns.
  assign want_part = fetch_valid && !fetch_part_done
                  && !(next_part_full && !next_move || return_valid && !return_run);
  assign want_run  = fetch_valid && fetch_part_done && !fetch_copy
                  && !(next_run_full && !next_move || return_valid && return_run);

  assign read_request = want_part || want_run;
  assign read_addr    = want_part ? {fetch_tag + 4'd4, fetch_word} : {2'b00, fetch_qslot, fetch_word};

  assign word_fetched = read_grant && (want_run || fetch_copy);
  assign tag_free     = read_grant && want_part && fetch_word == 4'd15;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fetch_valid     <= 1'b0;
      fetch_part_done <= 1'b0;
      fetch_word      <= '0;
    end else if (start) begin
      fetch_valid     <= 1'b1;
      fetch_part_done <= 1'b0;
      fetch_word      <= '0;
    end else if (word_fetched) begin
      fetch_valid     <= fetch_word != 4'd15;
      fetch_part_done <= 1'b0;
      fetch_word      <= fetch_word + 4'd1;
    end else if (read_grant && want_part) begin
      fetch_part_done <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      fetch_tag   <= start_tag;
      fetch_qslot <= start_qslot;
      fetch_copy  <= start_copy;
      fetch_last  <= start_last;
    end
  end

  always_ff @(posedge merge_clk) begin
    if (start) begin
      fetch_scale_run  <= start_scale_run;
      fetch_scale_part <= start_scale_part;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= read_grant;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_grant) begin
      return_run <= want_run;
    end
  end

  // NEXT WORD
  // The word's description is taken with the partial slot read, which always
  // comes first.
  assign next_ready = next_part_full && (next_copy || next_run_full);
  assign next_move  = next_ready && (!current_valid || copy_move || word_end);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      next_part_full <= 1'b0;
      next_run_full  <= 1'b0;
    end else begin
      next_part_full <= next_part_full && !next_move || return_valid && !return_run;
      next_run_full  <= next_run_full && !next_move || return_valid && return_run;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_grant && want_part) begin
      next_word  <= fetch_word;
      next_qslot <= fetch_qslot;
      next_copy  <= fetch_copy;
      next_last  <= fetch_last;
    end
  end

  always_ff @(posedge merge_clk) begin
    if (return_valid && !return_run) begin
      next_part <= read_data;
    end
  end

  always_ff @(posedge merge_clk) begin
    if (return_valid && return_run) begin
      next_run <= read_data;
    end
  end

  // CURRENT WORD
  // A word 0 takes the scale factors of the fetch context, which still holds
  // its partial because the fetch cannot finish 16 words ahead of it. An
  // element is issued in two cycles, the running value first, and the word
  // shifts in the second, which is also the cycle in which the next word can
  // take its place.
  assign issue     = current_valid && !current_copy && !issue_gap && outstanding < 5'd16;
  assign word_end  = issue_gap && current_index == 3'd7;
  assign copy_move = current_valid && current_copy && !hold_valid && outstanding == 5'd0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_index <= '0;
      issue_gap     <= 1'b0;
    end else begin
      issue_gap <= issue;
      if (next_move) begin
        current_valid <= 1'b1;
        current_index <= '0;
      end else if (copy_move || word_end) begin
        current_valid <= 1'b0;
      end else if (issue_gap) begin
        current_index <= current_index + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (next_move) begin
      current_word  <= next_word;
      current_qslot <= next_qslot;
      current_copy  <= next_copy;
      current_last  <= next_last;
    end
  end

  always_ff @(posedge merge_clk) begin
    if (next_move) begin
      current_part <= next_part;
      current_run  <= next_run;
    end else if (issue_gap) begin
      current_part <= {32'd0, current_part[255:32]};
      current_run  <= {32'd0, current_run[255:32]};
    end
  end

  always_ff @(posedge merge_clk) begin
    if (next_move && next_word == 4'd0) begin
      current_scale_run  <= fetch_scale_run;
      current_scale_part <= fetch_scale_part;
    end
  end

  // ELEMENT DATAPATH
  // One multiplier takes O[d] x scale_run in the issue cycle and
  // o_i[d] x scale_part in the next. The first product waits one cycle for
  // the second.
  assign multiply_a = issue_gap ? current_part[31:0] : current_run[31:0];
  assign multiply_b = issue_gap ? current_scale_part : current_scale_run;

  fp32_mul u_mul (
    .clk     (merge_clk),
    .a       (multiply_a),
    .b       (multiply_b),
    .product (product)
  );

  always_ff @(posedge merge_clk) begin
    if (pipe_valid[2]) begin
      run_product <= product;
    end
  end

  fp32_add u_add (
    .clk      (merge_clk),
    .a        (run_product),
    .b        (product),
    .subtract (1'b0),
    .sum      (element_sum)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[PIPE-2:0], issue};
    end
  end

  always_ff @(posedge core_clk) begin
    pipe_word_end <= {pipe_word_end[PIPE-2:0], current_index == 3'd7};
    pipe_final    <= {pipe_final[PIPE-2:0], current_last && current_word == 4'd15};
    pipe_word[0]  <= current_word;
    pipe_qslot[0] <= current_qslot;
    for (int i = 1; i < PIPE; i++) begin
      pipe_word[i]  <= pipe_word[i-1];
      pipe_qslot[i] <= pipe_qslot[i-1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {4'd0, issue} - (write_grant && hold_element ? 5'd8 : 5'd0);
    end
  end

  // COLLECTOR
  // Results shift in from the top, so element 0 of the word ends at the bottom.
  // The 16-element credit keeps a ninth result from arriving while the
  // collector is full and the holding word is still waiting for the store.
  assign collect_move = collect_full && (!hold_valid || write_grant);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      collect_full <= 1'b0;
    end else if (pipe_valid[PIPE-1] && pipe_word_end[PIPE-1]) begin
      collect_full <= 1'b1;
    end else if (collect_move) begin
      collect_full <= 1'b0;
    end
  end

  always_ff @(posedge merge_clk) begin
    if (pipe_valid[PIPE-1]) begin
      collect_data <= {element_sum, collect_data[255:32]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (pipe_valid[PIPE-1] && pipe_word_end[PIPE-1]) begin
      collect_word  <= pipe_word[PIPE-1];
      collect_qslot <= pipe_qslot[PIPE-1];
      collect_final <= pipe_final[PIPE-1];
    end
  end

  // HOLDING WORD
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (collect_move || copy_move) begin
      hold_valid <= 1'b1;
    end else if (write_grant) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (collect_move) begin
      hold_element <= 1'b1;
      hold_word    <= collect_word;
      hold_qslot   <= collect_qslot;
      hold_final   <= collect_final;
    end else if (copy_move) begin
      hold_element <= 1'b0;
      hold_word    <= current_word;
      hold_qslot   <= current_qslot;
      hold_final   <= current_last && current_word == 4'd15;
    end
  end

  always_ff @(posedge merge_clk) begin
    if (collect_move) begin
      hold_data <= collect_data;
    end else if (copy_move) begin
      hold_data <= current_part;
    end
  end

  assign write_request = hold_valid;
  assign write_addr    = {2'b00, hold_qslot, hold_word};
  assign write_data    = hold_data;
  assign row_done      = write_grant && hold_final;
  assign row_done_slot = hold_qslot;

  assign busy = fetch_valid || return_valid || next_part_full || next_run_full || current_valid
             || outstanding != 5'd0 || hold_valid || collect_full;

  // CHECKS
  assert property (@(posedge core_clk) !rst_n || !(start && fetch_valid))
    else $error("partial started while the previous one is still being fetched");
  assert property (@(posedge core_clk) !rst_n || !(pipe_valid[PIPE-1] && collect_full && !collect_move))
    else $error("element result arrived at a full collector");
  assert property (@(posedge core_clk) !rst_n || !(next_move && next_word == 4'd0 && !fetch_valid))
    else $error("word 0 moved without its fetch context");
  assert property (@(posedge core_clk) !rst_n || !(read_grant && want_run && hold_valid && hold_element
                                                   && hold_qslot == fetch_qslot && hold_word == fetch_word))
    else $error("running row word read before its pending write");

endmodule
