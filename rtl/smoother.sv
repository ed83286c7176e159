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
  logic [3:0]  activity;

  logic        arrive_valid;
  logic [3:0]  arrive_index;
  logic        arrive_last;
  logic        arrive_first;
  logic [3:0]  arrive_shift;
  logic [31:0] old_part [8];
  logic [33:0] step_part [8];

  logic        step_valid;
  logic [3:0]  step_index;
  logic        step_last;
  logic [31:0] step_old [8];
  logic [33:0] step_scaled [8];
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
      activity <= {activity[2:0], word_valid};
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
    arrive_first <= first;
    arrive_shift <= first ? 4'd0 : shift;
  end

  // Form the rounded step
  // round(R - Rs, s) = ((R - Rs) >>> (s - 1) + 1) >>> 1, and the doubled difference makes
  // s = 0 fit the same shifter. A first RBG uses Rs = 0 and s = 0, which gives R exactly.
  for (genvar k = 0; k < 8; k++) begin : g_part
    assign old_part[k] = arrive_first ? 32'd0 : s_data[32 * k +: 32];
    assign step_part[k] = ((34'($signed(r_data[32 * k +: 32])) - 34'($signed(old_part[k]))) <<< 1) >>> arrive_shift;
    assign new_part[k] = step_old[k] + step_scaled[k][32:1] + 32'(step_scaled[k][0]);
  end

  always_ff @(posedge smoother_clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= arrive_valid;
    end
  end

  always_ff @(posedge smoother_clk) begin
    if (arrive_valid) begin
      step_index <= arrive_index;
      step_last <= arrive_last;
      for (int k = 0; k < 8; k++) begin
        step_old[k] <= old_part[k];
        step_scaled[k] <= step_part[k];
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
