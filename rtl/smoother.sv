// Covariance smoother

module smoother (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic [3:0]   word_index,
  input  logic         word_last,
  input  logic         first,
  input  logic [3:0]   shift,
  input  logic [255:0] r_data,
  input  logic [255:0] s_data,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic         done,
  output logic [31:0]  trace
);

  logic        smoother_clk;
  logic [4:0]  activity;

  logic        arrive_valid;
  logic [3:0]  arrive_index;
  logic        arrive_last;
  logic        arrive_first [8];
  logic [3:0]  arrive_shift [8];
  logic [31:0] old_part [8];
  logic [32:0] raw_difference [8];

  logic        difference_valid;
  logic [3:0]  difference_index;
  logic        difference_last;
  logic [1:0]  difference_shift [8];
  logic [31:0] difference_old [8];
  logic [33:0] difference [8];

  logic [33:0] quarter_scaled [8];
  logic [33:0] scaled [8];
  logic [32:0] rounded_sum [8];

  logic        step_valid;
  logic [3:0]  step_index;
  logic        step_last;
  logic [31:0] new_part [8];

  logic        trace_valid;
  logic        trace_first;
  logic        trace_last;
  logic [31:0] diagonal_a;
  logic [31:0] diagonal_b;

  // Keep the clock open while words drain
  always_ff @(posedge clk) begin
    if (rst) begin
      activity <= '0;
    end else begin
      activity <= {activity[3:0], word_valid};
    end
  end

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (word_valid | (|activity) | rst),
    .scan_en  (scan_en),
    .gated_clk(smoother_clk)
  );

  // Register the early control
  always_ff @(posedge smoother_clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= word_valid;
    end
  end

  always_ff @(posedge smoother_clk) begin
    arrive_index <= word_index;
    arrive_last <= word_last;
  end

  // Copy the part controls
  // Each part gets its own first flag and shift, so no control net drives more than one
  // 32-bit part. The copies are marked keep because synthesis would otherwise merge them.
  for (genvar k = 0; k < 8; k++) begin : g_control
    (* keep *) always_ff @(posedge smoother_clk) begin
      arrive_first[k] <= first;
      arrive_shift[k] <= first ? 4'd0 : shift;
    end

    (* keep *) always_ff @(posedge smoother_clk) begin
      if (arrive_valid) begin
        difference_shift[k] <= arrive_shift[k][3:2];
      end
    end
  end

  // Form the difference and shift it by the low bits of s
  // round(R - Rs, s) = ((R - Rs) >>> (s - 1) + 1) >>> 1, and the doubled difference makes
  // s = 0 fit the same shifter. Two arithmetic shifts in a row floor exactly as one, so
  // the shift is split between this stage and the next. A first RBG uses Rs = 0 and s = 0,
  // which gives R exactly.
  for (genvar k = 0; k < 8; k++) begin : g_difference
    assign old_part[k] = arrive_first[k] ? 32'd0 : s_data[32 * k +: 32];
    assign raw_difference[k] = 33'($signed(r_data[32 * k +: 32])) - 33'($signed(old_part[k]));
  end

  always_ff @(posedge smoother_clk) begin
    if (rst) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= arrive_valid;
    end
  end

  always_ff @(posedge smoother_clk) begin
    if (arrive_valid) begin
      difference_index <= arrive_index;
      difference_last <= arrive_last;
      for (int k = 0; k < 8; k++) begin
        difference_old[k] <= old_part[k];
        difference[k] <= (34'($signed(raw_difference[k])) <<< 1) >>> arrive_shift[k][1:0];
      end
    end
  end

  // Add the rounded step
  // The high bits of s shift by 4 and by 8 in two multiplexer levels. The rounding bit
  // enters as the carry of one 33-bit adder, since a low 1 on the Rs operand carries
  // exactly when the last shifted bit is 1.
  for (genvar k = 0; k < 8; k++) begin : g_step
    assign quarter_scaled[k] = difference_shift[k][0] ? 34'($signed(difference[k]) >>> 4) : difference[k];
    assign scaled[k] = difference_shift[k][1] ? 34'($signed(quarter_scaled[k]) >>> 8) : quarter_scaled[k];
    assign rounded_sum[k] = {difference_old[k], 1'b1} + scaled[k][32:0];
  end

  always_ff @(posedge smoother_clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= difference_valid;
    end
  end

  always_ff @(posedge smoother_clk) begin
    if (difference_valid) begin
      step_index <= difference_index;
      step_last <= difference_last;
      for (int k = 0; k < 8; k++) begin
        new_part[k] <= rounded_sum[k][32:1];
      end
    end
  end

  // Present the new word
  assign out_valid = step_valid;
  for (genvar k = 0; k < 8; k++) begin : g_out
    assign out_data[32 * k +: 32] = new_part[k];
  end

  // Pick the diagonal entries of the word
  // Diagonal flat indices 0, 8, 15, 21, 26, 30, 33 and 35 put at most two real parts in a word.
  always_ff @(posedge smoother_clk) begin
    if (rst) begin
      trace_valid <= 1'b0;
    end else begin
      trace_valid <= step_valid;
    end
  end

  always_ff @(posedge smoother_clk) begin
    if (step_valid) begin
      trace_first <= (step_index == 4'd0);
      trace_last <= step_last;
      case (step_index)
        4'd0: diagonal_a <= new_part[0];
        4'd2: diagonal_a <= new_part[0];
        4'd3: diagonal_a <= new_part[6];
        4'd5: diagonal_a <= new_part[2];
        4'd6: diagonal_a <= new_part[4];
        4'd7: diagonal_a <= new_part[4];
        4'd8: diagonal_a <= new_part[2];
        default: diagonal_a <= 32'd0;
      endcase
      diagonal_b <= (step_index == 4'd8) ? new_part[6] : 32'd0;
    end
  end

  // Sum the trace
  always_ff @(posedge smoother_clk) begin
    if (rst) begin
      trace <= '0;
      done <= 1'b0;
    end else begin
      done <= trace_valid & trace_last;
      if (trace_valid) begin
        trace <= (trace_first ? 32'd0 : trace) + diagonal_a + diagonal_b;
      end
    end
  end

endmodule
