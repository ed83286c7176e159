// RBG schedule sequencer

module sequencer #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         rbg_valid,
  input  logic         rbg_buffer,
  input  logic         rbg_carrier,
  input  logic [6:0]   rbg_index,
  input  logic         rbg_short,
  input  logic         rbg_after_drop,
  output logic         rbg_release,
  input  logic         drop_pulse,

  input  logic [3:0]   cfg_smooth,
  input  logic [11:0]  cfg_load,
  input  logic [15:0]  cfg_threshold,
  input  logic [3:0]   cfg_cap,
  input  logic         cfg_hold,
  output logic [15:0]  status_completed,
  output logic [7:0]   status_dropped,
  output logic         status_busy,

  output logic [1:0]   re_read_en,
  output logic [5:0]   re_read_addr,

  output logic [3:0]   bank_ce,
  output logic [3:0]   bank_we,
  output logic [5:0]   bank_r_addr,
  output logic [5:0]   bank_s_addr,
  output logic [5:0]   bank_x_addr,
  output logic [5:0]   bank_t_addr,
  output logic [255:0] bank_write_data,
  input  logic [255:0] bank_x_data,
  input  logic [255:0] bank_t_data,

  output logic         mac_op_valid,
  output logic         mac_op_first,
  output logic         mac_op_last,
  output logic         mac_op_product,
  output logic [3:0]   mac_op_shift,
  output logic [5:0]   mac_op_source,
  output logic [2:0]   mac_op_column,
  output logic [6:0]   mac_op_base,
  output logic         mac_row_load,
  output logic [3:0]   mac_row_source,
  output logic         mac_row_parity,
  output logic         mac_row_bypass,

  output logic         post_wide,
  output logic         post_check,
  output logic [3:0]   post_shift,
  output logic [15:0]  post_threshold,
  input  logic         post_entry_valid,
  input  logic         post_entry_first,
  input  logic [255:0] post_entry_data,
  input  logic [7:0]   post_entry_enable,
  input  logic         post_entry_commit,
  input  logic         post_check_done,
  input  logic         post_check_fail,
  input  logic         post_check_restart,

  output logic         smooth_valid,
  output logic [3:0]   smooth_word,
  output logic         smooth_last,
  output logic         smooth_first,
  output logic [3:0]   smooth_shift,
  input  logic         smooth_out_valid,
  input  logic [255:0] smooth_out_data,
  input  logic         smooth_done,

  output logic         scale_start,
  output logic [11:0]  scale_load,
  output logic         scale_valid,
  output logic [2:0]   scale_row,
  output logic [3:0]   scale_word,
  output logic         scale_row_last,
  input  logic [4:0]   scale_shift,
  input  logic         scale_out_valid,
  input  logic [255:0] scale_out_data,
  input  logic [7:0]   scale_out_enable,
  input  logic         scale_out_commit,

  output logic         out_load,
  output logic [255:0] out_data,
  output logic         out_last,
  output logic [19:0]  out_user,
  input  logic         out_full
);

  typedef enum logic [3:0] {
    IDLE,
    FORM,
    FORM_DRAIN,
    SMOOTH,
    SMOOTH_DRAIN,
    SCALE,
    SCALE_DRAIN,
    START,
    SQUARE,
    CHECK,
    UPDATE,
    RESTART,
    OUTPUT,
    FINISH
  } step_t;

  localparam logic [3:0] BANK_R = 4'b0001;
  localparam logic [3:0] BANK_S = 4'b0010;
  localparam logic [3:0] BANK_X = 4'b0100;
  localparam logic [3:0] BANK_T = 4'b1000;

  localparam logic [6:0] PASS_SIZE = 7'(LANES);

  // List the Rs words of each R' row
  function automatic logic [8:0] scale_words(input logic [2:0] row);
    case (row)
      3'd0: return 9'b000000011;
      3'd1: return 9'b000001101;
      3'd2: return 9'b000111101;
      3'd3: return 9'b001110101;
      3'd4: return 9'b011110110;
      3'd5: return 9'b111111010;
      3'd6: return 9'b111011010;
      default: return 9'b111101010;
    endcase
  endfunction

  // Find the next listed word
  function automatic logic [4:0] next_word(input logic [8:0] mask, input logic [3:0] from);
    logic [4:0] found;
    found = 5'd16;
    for (int w = 8; w >= 0; w--) begin
      if (mask[w] && 4'(w) >= from) begin
        found = 5'(w);
      end
    end
    return found;
  endfunction

  // Prescale a warm-start part
  // A right shift by k stops one bit short, so that the next cycle can round half up.
  function automatic logic [15:0] prescale_part(input logic [15:0] value, input logic [4:0] steps);
    logic [3:0] right;
    right = 4'(5'd0 - steps);
    if (steps[4]) begin
      return 16'($signed(value) >>> (right - 4'd1));
    end
    return value;
  endfunction

  // Finish the rescale by 2^steps
  // A left shift saturates, a right shift adds the rounding bit.
  function automatic logic [15:0] rescale_part(input logic [15:0] value, input logic [4:0] steps);
    logic [24:0] raised;
    logic [15:0] rounded;
    raised = 25'($signed(value)) << steps[3:0];
    rounded = 16'($signed(17'($signed(value)) + 17'd1) >>> 1);
    if (steps[4]) begin
      return rounded;
    end
    if (raised[24:15] == {10{1'b0}} || raised[24:15] == {10{1'b1}}) begin
      return raised[15:0];
    end
    return raised[24] ? 16'h8000 : 16'h7FFF;
  endfunction

  logic         seq_clk;
  logic [2:0]   tail;

  step_t        step;
  step_t        step_next;

  logic         rbg_buffer_held;
  logic         rbg_carrier_held;
  logic [6:0]   rbg_index_held;
  logic         rbg_short_held;
  logic         first;
  logic         cold;
  logic         restart;
  logic         converged;
  logic         first_check;
  logic [3:0]   updates;
  logic         iterate_in_x;
  logic [4:0]   exponent_shift;
  logic [4:0]   start_steps;
  logic [3:0]   smooth_held;
  logic [11:0]  load_held;
  logic [15:0]  threshold_held;
  logic [3:0]   cap_held;

  logic [1:0]   carrier_valid;
  logic [6:0]   carrier_index [2];
  logic [4:0]   carrier_shift [2];

  logic [6:0]   pass_base;
  logic [5:0]   op;
  logic [3:0]   word;
  logic [3:0]   smooth_count;
  logic [3:0]   scale_count;
  logic         decision_ready;
  logic         phase;
  logic [3:0]   out_row;
  logic         out_blocked;

  logic [3:0]   pending_bank;
  logic [2:0]   pending_block;
  logic [3:0]   tracker_bank;
  logic [2:0]   tracker_block;
  logic [3:0]   tracker_count;

  logic         tag_mac_valid;
  logic         tag_mac_first;
  logic         tag_mac_last;
  logic         tag_mac_product;
  logic [3:0]   tag_mac_shift;
  logic [5:0]   tag_mac_source;
  logic [2:0]   tag_mac_column;
  logic [6:0]   tag_mac_base;
  logic         tag_row_load;
  logic [3:0]   tag_row_source;
  logic         tag_row_parity;
  logic         tag_row_bypass;
  logic         tag_smooth_valid;
  logic [3:0]   tag_smooth_word;
  logic         tag_smooth_last;
  logic         tag_scale_valid;
  logic [2:0]   tag_scale_row;
  logic [3:0]   tag_scale_word;
  logic         tag_scale_last;
  logic [2:0]   tag_start_valid;
  logic [2:0]   tag_start_row [3];
  logic [2:0]   tag_out_valid;
  logic [2:0]   tag_out_row [3];
  logic         rescale_now;
  logic [2:0]   rescale_row;

  logic [3:0]   iterate_bank;
  logic [5:0]   iterate_base;
  logic [3:0]   other_bank;
  logic [5:0]   square_base;
  logic [5:0]   warm_base;
  logic [5:0]   smoothed_base;

  logic [3:0]   a_bank;
  logic [5:0]   a_base;
  logic [3:0]   b_bank;
  logic [5:0]   b_base;
  logic [3:0]   product_shift;

  logic [2:0]   row_last;
  logic [2:0]   previous_row;
  logic         new_row;
  logic [6:0]   next_base;
  logic         final_pass;
  logic [2:0]   next_row;
  logic         next_new_row;
  logic [2:0]   column;

  logic         first_rbg;
  logic [8:0]   scale_mask;
  logic [4:0]   scale_next;
  logic [3:0]   scale_first_next;
  logic [5:0]   form_last_op;
  logic         identity_write;
  logic [2:0]   identity_row;
  logic         output_accept;
  logic [255:0] iterate_data;
  logic [255:0] identity_data;
  logic [255:0] rescaled_data;
  logic [255:0] prescaled_data;

  logic [3:0]   write_request;
  logic [5:0]   write_address;
  logic [7:0]   write_enable;
  logic [255:0] write_value;

  logic [3:0]   read_request;
  logic [5:0]   read_address [4];
  logic [1:0]   re_request;
  logic [5:0]   re_address;

  logic         issue_mac;
  logic         issue_first;
  logic         issue_last;
  logic         issue_product;
  logic [3:0]   issue_shift;
  logic [5:0]   issue_source;
  logic [2:0]   issue_column;
  logic         issue_row_load;
  logic [3:0]   issue_row_source;
  logic         issue_row_parity;
  logic         issue_row_bypass;
  logic         issue_smooth;
  logic         issue_scale;
  logic         issue_scale_last;
  logic         issue_start;
  logic         issue_out;
  logic [2:0]   issue_out_row;

  logic [6:0]   pass_base_next;
  logic [5:0]   op_next;
  logic [3:0]   word_next;
  logic         product_blocked;
  logic         a_read;
  logic [5:0]   b_address;
  logic [5:0]   a_address;
  logic         decision_continue;
  logic         decision_restart;
  logic         scale_start_next;
  logic         release_next;
  logic         idle;
  logic         start_rbg;
  logic         finish_rbg;
  logic         move_iterate;

  // Gate the sequencer clock
  // The tail keeps the clock open for the bank controls and tags to settle after the
  // last step.
  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
    end else begin
      tail <= {tail[1:0], step != IDLE};
    end
  end

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (rbg_valid | drop_pulse | (step != IDLE) | (|tail) | rst),
    .scan_en  (scan_en),
    .gated_clk(seq_clk)
  );

  // Locate the iterate and its temporaries
  // The iterate starts in bank T and moves at every update, and the square always goes to
  // the other bank, so no product writes the bank it reads.
  assign iterate_bank = iterate_in_x ? BANK_X : BANK_T;
  assign iterate_base = iterate_in_x ? 6'd16 : 6'd8;
  assign other_bank = iterate_in_x ? BANK_T : BANK_X;
  assign square_base = iterate_in_x ? 6'd0 : 6'd24;
  assign warm_base = rbg_carrier_held ? 6'd8 : 6'd0;
  assign smoothed_base = rbg_carrier_held ? 6'd16 : 6'd0;
  assign iterate_data = iterate_in_x ? bank_x_data : bank_t_data;

  // Describe the current product
  always_comb begin
    a_bank = iterate_bank;
    a_base = iterate_base;
    b_bank = iterate_bank;
    b_base = iterate_base;
    product_shift = 4'd12;
    if (step == CHECK) begin
      a_bank = BANK_R;
      a_base = 6'd16;
      b_bank = other_bank;
      b_base = square_base;
      product_shift = 4'd10;
    end else if (step == UPDATE) begin
      b_bank = BANK_S;
      b_base = 6'd32;
      product_shift = 4'd13;
    end
  end

  // Measure the current pass
  // A pass spans at most two rows of C and needs at most one new row of A.
  assign next_base = pass_base + PASS_SIZE;
  assign final_pass = (next_base >= 7'd64);
  assign row_last = final_pass ? 3'd7 : 3'((next_base - 7'd1) >> 3);
  assign previous_row = 3'((pass_base - 7'd1) >> 3);
  assign new_row = (pass_base == 7'd0) | (row_last != previous_row);
  assign next_row = (next_base + PASS_SIZE >= 7'd64) ? 3'd7 : 3'((next_base + PASS_SIZE - 7'd1) >> 3);
  assign next_new_row = ~final_pass & (next_row != row_last);

  // Order the B rows of a square pass
  // When the next pass needs a new row of X, that row is read last, so the row register
  // can take it from the B word instead of a stall cycle.
  always_comb begin
    column = op[2:0];
    if (step == SQUARE && next_new_row) begin
      if (op[2:0] == 3'd7) begin
        column = next_row;
      end else if (op[2:0] >= next_row) begin
        column = op[2:0] + 3'd1;
      end
    end
  end

  // Apply the first RBG rule
  assign first_rbg = (rbg_index == 7'd0)
                   | ~carrier_valid[rbg_carrier]
                   | (rbg_index != carrier_index[rbg_carrier] + 7'd1)
                   | rbg_after_drop;

  // Build the fixed rows
  assign identity_row = op[2:0];
  // Select the row with constant slices, since a variable slice on the left reads back wrongly through Yosys.
  always_comb begin
    identity_data = '0;
    for (int j = 0; j < 8; j++) begin
      if (identity_row == 3'(j)) begin
        identity_data[32 * j +: 16] = 16'd2048;
      end
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_rescale
    assign prescaled_data[16 * k +: 16] = prescale_part(bank_x_data[16 * k +: 16], start_steps);
    assign rescaled_data[16 * k +: 16] = rescale_part(bank_write_data[16 * k +: 16], start_steps);
  end

  // Choose the write of this cycle
  // Writes come from pipelines that cannot stall, so a write always wins its bank and a
  // read of that bank waits.
  assign identity_write = ((step == START) & first) | (step == RESTART);
  assign output_accept = (step == OUTPUT) & tag_out_valid[2] & (tag_out_row[2] == out_row[2:0]) & ~out_row[3] & ~out_full;

  always_comb begin
    write_request = '0;
    write_address = '0;
    write_enable = '0;
    write_value = '0;
    if (post_entry_valid) begin
      write_enable = post_entry_enable;
      write_value = post_entry_data;
      if (post_entry_commit) begin
        write_request = tracker_bank;
        write_address = {tracker_block, 3'd0} + 6'(tracker_count);
      end
    end else if (smooth_out_valid) begin
      write_enable = 8'hFF;
      write_value = smooth_out_data;
      write_request = BANK_S;
      write_address = smoothed_base + 6'(smooth_count);
    end else if (scale_out_valid) begin
      write_enable = scale_out_enable;
      write_value = scale_out_data;
      if (scale_out_commit) begin
        write_request = BANK_R;
        write_address = 6'd16 + 6'(scale_count);
      end
    end else if (identity_write) begin
      write_enable = 8'hFF;
      write_value = identity_data;
      write_request = (step == RESTART) ? iterate_bank : BANK_T;
      write_address = ((step == RESTART) ? iterate_base : 6'd8) + 6'(identity_row);
    end else if (tag_start_valid[2]) begin
      write_enable = 8'hFF;
      write_value = prescaled_data;
    end else if (rescale_now) begin
      write_enable = 8'hFF;
      write_value = rescaled_data;
      write_request = BANK_T;
      write_address = 6'd8 + 6'(rescale_row);
    end else if (output_accept) begin
      write_enable = 8'hFF;
      write_value = iterate_data;
      write_request = BANK_X;
      write_address = warm_base + 6'(out_row);
    end
  end

  // Test a read against unwritten rows
  function automatic logic unwritten(input logic [3:0] bank, input logic [5:0] address,
                                     input logic [3:0] written_bank, input logic [2:0] written_block,
                                     input logic [3:0] written_count);
    return ((bank & written_bank) != 4'd0)
         & (address[5:3] == written_block)
         & ({1'b0, address[2:0]} >= written_count);
  endfunction

  // Plan the reads of this cycle
  assign scale_mask = scale_words(op[2:0]);
  assign scale_next = next_word(scale_mask, word + 4'd1);
  assign scale_first_next = 4'(next_word(scale_words(op[2:0] + 3'd1), 4'd0));
  assign form_last_op = rbg_short_held ? 6'd11 : 6'd47;
  assign b_address = b_base + 6'(column);
  assign a_address = a_base + 6'(row_last);
  assign a_read = (step != SQUARE) & (op[2:0] == 3'd0) & new_row;
  assign product_blocked = ((write_request & b_bank) != 4'd0)
                         | (a_read & ((write_request & a_bank) != 4'd0))
                         | unwritten(b_bank, b_address, tracker_bank, tracker_block, tracker_count)
                         | (a_read & unwritten(a_bank, a_address, tracker_bank, tracker_block, tracker_count))
                         | ((step == UPDATE) & (pass_base == 7'd0) & (op[2:0] == 3'd7) & ~decision_ready);
  assign decision_restart = decision_ready & ~first & first_check & post_check_restart;
  assign decision_continue = decision_ready & post_check_fail & ~decision_restart;
  assign idle = (step == IDLE);
  assign start_rbg = idle & rbg_valid & ~cfg_hold;
  assign finish_rbg = (step == FINISH);
  assign move_iterate = (step == UPDATE) & (step_next != UPDATE) & decision_continue;

  always_comb begin
    step_next = step;
    pass_base_next = pass_base;
    op_next = op;
    word_next = word;
    scale_start_next = 1'b0;
    release_next = 1'b0;

    read_request = '0;
    for (int b = 0; b < 4; b++) begin
      read_address[b] = '0;
    end
    re_request = '0;
    re_address = op;

    issue_mac = 1'b0;
    issue_first = 1'b0;
    issue_last = 1'b0;
    issue_product = 1'b0;
    issue_shift = product_shift;
    issue_source = '0;
    issue_column = column;
    issue_row_load = 1'b0;
    issue_row_source = b_bank;
    issue_row_parity = 1'b0;
    issue_row_bypass = 1'b0;
    issue_smooth = 1'b0;
    issue_scale = 1'b0;
    issue_scale_last = 1'b0;
    issue_start = 1'b0;
    issue_out = 1'b0;
    issue_out_row = '0;

    case (step)
      IDLE: begin
        if (start_rbg) begin
          step_next = FORM;
          pass_base_next = '0;
          op_next = '0;
        end
      end

      // Form R from the residual words
      FORM: begin
        re_request[rbg_buffer_held] = 1'b1;
        issue_mac = 1'b1;
        issue_first = (op == 6'd0);
        issue_last = (op == form_last_op);
        issue_shift = rbg_short_held ? 4'd6 : 4'd8;
        issue_source = rbg_buffer_held ? 6'b000010 : 6'b000001;
        issue_column = 3'd0;
        if (op == form_last_op) begin
          op_next = '0;
          pass_base_next = next_base;
          if (pass_base + PASS_SIZE >= 7'd36) begin
            step_next = FORM_DRAIN;
          end
        end else begin
          op_next = op + 6'd1;
        end
      end

      // Drain and free the RE buffer
      FORM_DRAIN: begin
        op_next = op + 6'd1;
        release_next = (op == 6'd2);
        if (tracker_count == 4'd9) begin
          step_next = SMOOTH;
          op_next = '0;
        end
      end

      // Read R and the carrier's Rs
      SMOOTH: begin
        if (first || (write_request & BANK_S) == 4'd0) begin
          read_request[0] = 1'b1;
          read_address[0] = op;
          read_request[1] = ~first;
          read_address[1] = smoothed_base + op;
          issue_smooth = 1'b1;
          if (op == 6'd8) begin
            step_next = SMOOTH_DRAIN;
            op_next = '0;
          end else begin
            op_next = op + 6'd1;
          end
        end
      end

      // Wait for the trace
      SMOOTH_DRAIN: begin
        if (smooth_done) begin
          step_next = SCALE;
          scale_start_next = 1'b1;
          op_next = '0;
          word_next = 4'd0;
        end
      end

      // Read the words of Rs for each row of R'
      SCALE: begin
        read_request[1] = 1'b1;
        read_address[1] = smoothed_base + 6'(word);
        issue_scale = 1'b1;
        issue_scale_last = scale_next[4];
        if (!scale_next[4]) begin
          word_next = scale_next[3:0];
        end else if (op[2:0] != 3'd7) begin
          op_next = op + 6'd1;
          word_next = scale_first_next;
        end else begin
          step_next = SCALE_DRAIN;
          op_next = '0;
        end
      end

      // Wait for the last row of R'
      SCALE_DRAIN: begin
        if (scale_count == 4'd8) begin
          step_next = START;
          op_next = '0;
        end
      end

      // Write X0, the identity or the rescaled warm start
      START: begin
        if (first) begin
          op_next = op + 6'd1;
        end else if (!phase && op[3] == 1'b0) begin
          read_request[2] = 1'b1;
          read_address[2] = warm_base + op;
          issue_start = 1'b1;
          op_next = op + 6'd1;
        end
        if ((first && op[2:0] == 3'd7) || (rescale_now && rescale_row == 3'd7)) begin
          op_next = '0;
          pass_base_next = '0;
          if (cap_held == 4'd0) begin
            step_next = OUTPUT;
          end else begin
            step_next = SQUARE;
          end
        end
      end

      // Issue the products
      SQUARE, CHECK, UPDATE: begin
        if (decision_ready && step == UPDATE && !decision_continue && pass_base == 7'd0) begin
          op_next = '0;
          if (decision_restart) begin
            step_next = RESTART;
          end else begin
            step_next = OUTPUT;
          end
        end else if (!product_blocked) begin
          issue_mac = 1'b1;
          issue_product = 1'b1;
          issue_first = (op[2:0] == 3'd0);
          issue_last = (op[2:0] == 3'd7);
          issue_source = {b_bank, 2'b00};
          read_request = b_bank;
          for (int b = 0; b < 4; b++) begin
            read_address[b] = b_address;
          end
          if (a_read) begin
            read_request = read_request | a_bank;
            for (int b = 0; b < 4; b++) begin
              if (a_bank[b]) begin
                read_address[b] = a_address;
              end
            end
            issue_row_load = 1'b1;
            issue_row_bypass = 1'b1;
            issue_row_source = a_bank;
            issue_row_parity = row_last[0];
          end
          if (step == SQUARE && pass_base == 7'd0 && op[2:0] == 3'd0) begin
            issue_row_load = 1'b1;
            issue_row_bypass = 1'b1;
            issue_row_source = b_bank;
          end
          if (step == SQUARE && op[2:0] == 3'd7 && next_new_row) begin
            issue_row_load = 1'b1;
            issue_row_source = b_bank;
            issue_row_parity = next_row[0];
          end
          if (op[2:0] == 3'd7) begin
            op_next = '0;
            pass_base_next = next_base;
            if (final_pass) begin
              pass_base_next = '0;
              if (step == SQUARE) begin
                step_next = CHECK;
              end else if (step == CHECK) begin
                step_next = UPDATE;
              end else if (updates + 4'd1 == cap_held) begin
                step_next = OUTPUT;
              end else begin
                step_next = SQUARE;
              end
            end
          end else begin
            op_next = op + 6'd1;
          end
        end
      end

      // Restart from the identity
      RESTART: begin
        op_next = op + 6'd1;
        if (op[2:0] == 3'd7) begin
          op_next = '0;
          pass_base_next = '0;
          step_next = SQUARE;
        end
      end

      // Send X and keep it as the warm start
      // Reads start once the last product has written all its rows, and then go out every
      // other cycle, each assuming that the read before it will be accepted. A row that
      // finds stream_out full is dropped and read again, so rows always leave in order.
      OUTPUT: begin
        if (tag_out_valid[1] && tag_out_row[1] == out_row[2:0]) begin
          issue_out_row = out_row[2:0] + 3'd1;
        end else begin
          issue_out_row = out_row[2:0];
        end
        if (!phase && !(out_blocked && out_full) && out_row != 4'd8 && tracker_count[3]
            && !(tag_out_valid[1] && tag_out_row[1] == out_row[2:0] && out_row == 4'd7)
            && (write_request & iterate_bank) == 4'd0) begin
          for (int b = 0; b < 4; b++) begin
            read_address[b] = iterate_base + 6'(issue_out_row);
          end
          read_request = iterate_bank;
          issue_out = 1'b1;
        end
        if (output_accept && out_row == 4'd7) begin
          step_next = FINISH;
        end
      end

      FINISH: begin
        step_next = IDLE;
      end

      default: begin
        step_next = IDLE;
      end
    endcase
  end

  // Advance the schedule
  always_ff @(posedge seq_clk) begin
    if (rst) begin
      step <= IDLE;
      pass_base <= '0;
      op <= '0;
      word <= '0;
      phase <= 1'b0;
    end else begin
      step <= step_next;
      pass_base <= pass_base_next;
      op <= op_next;
      word <= word_next;
      phase <= (step_next == step) & ~phase;
    end
  end

  // Take an RBG and its configuration
  // These registers follow their inputs in every idle cycle and so keep the values of the
  // start cycle. Their wide enable then waits only on the step, not on rbg_valid.
  always_ff @(posedge seq_clk) begin
    if (rst) begin
      rbg_buffer_held <= 1'b0;
      rbg_carrier_held <= 1'b0;
      rbg_index_held <= '0;
      rbg_short_held <= 1'b0;
      first <= 1'b1;
      smooth_held <= '0;
      load_held <= '0;
      threshold_held <= '0;
      cap_held <= '0;
    end else if (idle) begin
      rbg_buffer_held <= rbg_buffer;
      rbg_carrier_held <= rbg_carrier;
      rbg_index_held <= rbg_index;
      rbg_short_held <= rbg_short;
      first <= first_rbg;
      smooth_held <= cfg_smooth;
      load_held <= cfg_load;
      threshold_held <= cfg_threshold;
      cap_held <= cfg_cap;
    end
  end

  // Track the iteration
  always_ff @(posedge seq_clk) begin
    if (rst) begin
      cold <= 1'b0;
      restart <= 1'b0;
      converged <= 1'b0;
      first_check <= 1'b0;
      updates <= '0;
      iterate_in_x <= 1'b0;
      decision_ready <= 1'b0;
      exponent_shift <= 5'd1;
      start_steps <= '0;
    end else begin
      if (idle) begin
        cold <= first_rbg;
        restart <= 1'b0;
        converged <= 1'b0;
        first_check <= 1'b1;
        updates <= '0;
        iterate_in_x <= 1'b0;
      end
      if (step == SCALE_DRAIN && step_next == START) begin
        exponent_shift <= scale_shift;
        start_steps <= 5'($signed(6'(scale_shift) - 6'(carrier_shift[rbg_carrier_held])) >>> 1);
      end
      if (post_check_done) begin
        decision_ready <= 1'b1;
      end
      if (step == SQUARE && step_next == CHECK) begin
        decision_ready <= 1'b0;
      end
      if (step == UPDATE && decision_ready) begin
        first_check <= 1'b0;
        if (decision_restart) begin
          restart <= 1'b1;
          cold <= 1'b1;
        end else if (!decision_continue) begin
          converged <= 1'b1;
        end
      end
      if (move_iterate) begin
        updates <= updates + 4'd1;
        iterate_in_x <= ~iterate_in_x;
      end
    end
  end

  // Describe the next list
  always_ff @(posedge seq_clk) begin
    if (rst) begin
      pending_bank <= BANK_R;
      pending_block <= '0;
      post_wide <= 1'b1;
      post_check <= 1'b0;
      post_shift <= 4'd8;
    end else if (idle) begin
      pending_bank <= BANK_R;
      pending_block <= '0;
      post_wide <= 1'b1;
      post_check <= 1'b0;
      post_shift <= rbg_short ? 4'd6 : 4'd8;
    end else if ((step_next == SQUARE || step_next == CHECK || step_next == UPDATE) && step_next != step) begin
      post_wide <= 1'b0;
      post_check <= (step_next == CHECK);
      if (step_next == SQUARE) begin
        pending_bank <= (iterate_in_x ^ move_iterate) ? BANK_T : BANK_X;
        pending_block <= (iterate_in_x ^ move_iterate) ? 3'd0 : 3'd3;
        post_shift <= 4'd12;
      end else if (step_next == CHECK) begin
        pending_bank <= BANK_S;
        pending_block <= 3'd4;
        post_shift <= 4'd10;
      end else begin
        pending_bank <= other_bank;
        pending_block <= iterate_in_x ? 3'd1 : 3'd2;
        post_shift <= 4'd13;
      end
    end
  end

  // Count the written rows
  always_ff @(posedge seq_clk) begin
    if (rst) begin
      tracker_bank <= BANK_R;
      tracker_block <= '0;
      tracker_count <= 4'd9;
    end else if (post_entry_valid && post_entry_first) begin
      tracker_bank <= pending_bank;
      tracker_block <= pending_block;
      tracker_count <= '0;
    end else if (post_entry_valid && post_entry_commit) begin
      tracker_count <= tracker_count + 4'd1;
    end
  end

  // Count the other writes
  always_ff @(posedge seq_clk) begin
    if (rst) begin
      smooth_count <= '0;
      scale_count <= '0;
    end else begin
      if (step == SMOOTH_DRAIN && step_next == SCALE) begin
        smooth_count <= '0;
      end else if (smooth_out_valid) begin
        smooth_count <= smooth_count + 4'd1;
      end
      if (step == SCALE_DRAIN && step_next == START) begin
        scale_count <= '0;
      end else if (scale_out_valid && scale_out_commit) begin
        scale_count <= scale_count + 4'd1;
      end
    end
  end

  // Follow the output rows
  always_ff @(posedge seq_clk) begin
    if (rst) begin
      out_row <= '0;
      out_blocked <= 1'b0;
    end else begin
      if (step != OUTPUT) begin
        out_row <= '0;
        out_blocked <= 1'b0;
      end else begin
        if (output_accept) begin
          out_row <= out_row + 4'd1;
        end
        if (tag_out_valid[2] && out_full) begin
          out_blocked <= 1'b1;
        end else if (!out_full) begin
          out_blocked <= 1'b0;
        end
      end
    end
  end

  // Keep the carrier state
  always_ff @(posedge seq_clk) begin
    if (rst) begin
      carrier_valid <= '0;
      carrier_index[0] <= '0;
      carrier_index[1] <= '0;
      carrier_shift[0] <= 5'd1;
      carrier_shift[1] <= 5'd1;
    end else if (finish_rbg) begin
      carrier_valid[rbg_carrier_held] <= 1'b1;
      carrier_index[rbg_carrier_held] <= rbg_index_held;
      carrier_shift[rbg_carrier_held] <= exponent_shift;
    end
  end

  // Count completed and dropped RBGs
  always_ff @(posedge seq_clk) begin
    if (rst) begin
      status_completed <= '0;
      status_dropped <= '0;
    end else begin
      if (finish_rbg) begin
        status_completed <= status_completed + 16'd1;
      end
      if (drop_pulse && status_dropped != 8'd255) begin
        status_dropped <= status_dropped + 8'd1;
      end
    end
  end

  assign status_busy = rbg_valid | (step != IDLE);

  // Register the bank controls and the write data
  // Every SRAM input comes straight from these flops.
  always_ff @(posedge seq_clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
      re_read_en <= '0;
    end else begin
      bank_ce <= read_request | write_request;
      bank_we <= write_request;
      re_read_en <= re_request;
    end
  end

  always_ff @(posedge seq_clk) begin
    bank_r_addr <= write_request[0] ? write_address : read_address[0];
    bank_s_addr <= write_request[1] ? write_address : read_address[1];
    bank_x_addr <= write_request[2] ? write_address : read_address[2];
    bank_t_addr <= write_request[3] ? write_address : read_address[3];
    re_read_addr <= re_address;
  end

  always_ff @(posedge seq_clk) begin
    for (int j = 0; j < 8; j++) begin
      if (write_enable[j]) begin
        bank_write_data[32 * j +: 32] <= write_value[32 * j +: 32];
      end
    end
  end

  // Tag the reads on their way to the units
  always_ff @(posedge seq_clk) begin
    if (rst) begin
      tag_mac_valid <= 1'b0;
      tag_row_load <= 1'b0;
      tag_smooth_valid <= 1'b0;
      tag_scale_valid <= 1'b0;
      tag_start_valid <= '0;
      tag_out_valid <= '0;
      rescale_now <= 1'b0;
    end else begin
      tag_mac_valid <= issue_mac;
      tag_row_load <= issue_row_load;
      tag_smooth_valid <= issue_smooth;
      tag_scale_valid <= issue_scale;
      tag_start_valid <= {tag_start_valid[1:0], issue_start};
      tag_out_valid <= {tag_out_valid[1:0], issue_out};
      rescale_now <= tag_start_valid[2];
    end
  end

  always_ff @(posedge seq_clk) begin
    tag_mac_first <= issue_first;
    tag_mac_last <= issue_last;
    tag_mac_product <= issue_product;
    tag_mac_shift <= issue_shift;
    tag_mac_source <= issue_source;
    tag_mac_column <= issue_column;
    tag_mac_base <= pass_base;
    tag_row_source <= issue_row_source;
    tag_row_parity <= issue_row_parity;
    tag_row_bypass <= issue_row_bypass;
    tag_smooth_word <= op[3:0];
    tag_smooth_last <= (op == 6'd8);
    tag_scale_row <= op[2:0];
    tag_scale_word <= word;
    tag_scale_last <= issue_scale_last;
    tag_start_row[0] <= op[2:0];
    tag_start_row[1] <= tag_start_row[0];
    tag_start_row[2] <= tag_start_row[1];
    tag_out_row[0] <= issue_out_row;
    tag_out_row[1] <= tag_out_row[0];
    tag_out_row[2] <= tag_out_row[1];
    rescale_row <= tag_start_row[2];
  end

  // Send the unit controls early
  always_ff @(posedge seq_clk) begin
    if (rst) begin
      mac_op_valid <= 1'b0;
      mac_row_load <= 1'b0;
      smooth_valid <= 1'b0;
      scale_valid <= 1'b0;
      scale_start <= 1'b0;
      rbg_release <= 1'b0;
    end else begin
      mac_op_valid <= tag_mac_valid;
      mac_row_load <= tag_row_load;
      smooth_valid <= tag_smooth_valid;
      scale_valid <= tag_scale_valid;
      scale_start <= scale_start_next;
      rbg_release <= release_next;
    end
  end

  always_ff @(posedge seq_clk) begin
    mac_op_first <= tag_mac_first;
    mac_op_last <= tag_mac_last;
    mac_op_product <= tag_mac_product;
    mac_op_shift <= tag_mac_shift;
    mac_op_source <= tag_mac_source;
    mac_op_column <= tag_mac_column;
    mac_op_base <= tag_mac_base;
    mac_row_source <= tag_row_source;
    mac_row_parity <= tag_row_parity;
    mac_row_bypass <= tag_row_bypass;
    smooth_word <= tag_smooth_word;
    smooth_last <= tag_smooth_last;
    scale_row <= tag_scale_row;
    scale_word <= tag_scale_word;
    scale_row_last <= tag_scale_last;
  end

  assign smooth_first = first;
  assign smooth_shift = smooth_held;
  assign scale_load = load_held;
  assign post_threshold = threshold_held;

  // Hand the rows to stream_out
  assign out_load = output_accept;
  assign out_data = iterate_data;
  assign out_last = (out_row == 4'd7);
  assign out_user = {restart, cold, converged, updates, 5'(exponent_shift - 5'd9), rbg_carrier_held, rbg_index_held};

endmodule
