// Result rounding and check

module matrix_post #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    list_wide,
  input  logic                    list_check,
  input  logic [3:0]              list_shift,
  input  logic [15:0]             threshold,
  input  logic                    result_valid,
  input  logic [LANES * 40 - 1:0] result_real,
  input  logic [LANES * 40 - 1:0] result_imag,
  output logic                    entry_valid,
  output logic                    entry_first,
  output logic [255:0]            entry_data,
  output logic [7:0]              entry_enable,
  output logic                    entry_commit,
  output logic                    check_done,
  output logic                    check_fail,
  output logic                    check_restart
);

  localparam int LINGER = LANES + 6;

  logic        post_clk;
  logic [3:0]  linger;

  logic        wide;
  logic        check;
  logic [3:0]  shift;
  logic [6:0]  captured;
  logic [2:0]  pending;
  logic [5:0]  head;
  logic [39:0] hold_real [LANES];
  logic [39:0] hold_imag [LANES];

  logic        list_start;
  logic [6:0]  total;
  logic [6:0]  remaining;
  logic        advance;

  logic [39:0] shifted_real;
  logic [39:0] shifted_imag;

  logic        round_valid;
  logic [5:0]  round_entry;
  logic [31:0] round_real;
  logic [31:0] round_imag;

  logic        diagonal;
  logic [16:0] deviation_real;
  logic [16:0] deviation_imag;
  logic [16:0] three_minus_real;
  logic [16:0] three_minus_imag;

  logic        update_valid;
  logic [5:0]  update_entry;
  logic [15:0] update_real;
  logic [15:0] update_imag;
  logic [16:0] distance_real;
  logic [16:0] distance_imag;
  logic [15:0] magnitude_real;
  logic [15:0] magnitude_imag;

  logic [17:0] limit_high;
  logic [17:0] limit_low;

  logic        test_valid;
  logic [5:0]  test_entry;
  logic        test_fail;
  logic [16:0] test_sum;

  logic [19:0] row_sum;
  logic [19:0] row_total;

  // Keep the clock open while results drain
  always_ff @(posedge clk) begin
    if (rst) begin
      linger <= '0;
    end else if (result_valid) begin
      linger <= 4'(LINGER);
    end else if (linger != 4'd0) begin
      linger <= linger - 4'd1;
    end
  end

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (result_valid | (linger != 4'd0) | rst),
    .scan_en  (scan_en),
    .gated_clk(post_clk)
  );

  // Capture the lane results of a pass
  // The mode of a list is taken at its first capture, because the sequencer already issues
  // the next product while this one drains.
  assign list_start = (captured == 7'd0);
  assign total = (list_start ? list_wide : wide) ? 7'd36 : 7'd64;
  assign remaining = total - captured;
  assign advance = (pending != 3'd0);

  always_ff @(posedge post_clk) begin
    if (rst) begin
      wide <= 1'b0;
      check <= 1'b0;
      shift <= 4'd8;
      captured <= '0;
      pending <= '0;
      head <= '0;
    end else if (result_valid) begin
      if (list_start) begin
        wide <= list_wide;
        check <= list_check;
        shift <= list_shift;
      end
      captured <= (remaining <= 7'(LANES)) ? 7'd0 : captured + 7'(LANES);
      pending <= (remaining <= 7'(LANES)) ? remaining[2:0] : 3'(LANES);
      head <= captured[5:0];
    end else if (advance) begin
      pending <= pending - 3'd1;
      head <= head + 6'd1;
    end
  end

  // Shift the held results toward the head
  always_ff @(posedge post_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (result_valid) begin
        hold_real[l] <= result_real[40 * l +: 40];
        hold_imag[l] <= result_imag[40 * l +: 40];
      end else if (advance && l < LANES - 1) begin
        hold_real[l] <= hold_real[l + 1];
        hold_imag[l] <= hold_imag[l + 1];
      end
    end
  end

  // Round and saturate the head entry
  // The accumulator already carries the rounding offset, so only the shift is left.
  assign shifted_real = $signed(hold_real[0]) >>> shift;
  assign shifted_imag = $signed(hold_imag[0]) >>> shift;

  function automatic logic [15:0] saturate(input logic [39:0] value);
    if (!value[39] && (value[38:15] != 24'd0)) begin
      return 16'h7FFF;
    end
    if (value[39] && (value[38:15] != {24{1'b1}})) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge post_clk) begin
    if (rst) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= advance;
    end
  end

  always_ff @(posedge post_clk) begin
    if (advance) begin
      round_entry <= head;
      if (wide) begin
        round_real <= shifted_real[31:0];
        round_imag <= shifted_imag[31:0];
      end else begin
        round_real <= {16'd0, saturate(shifted_real)};
        round_imag <= {16'd0, saturate(shifted_imag)};
      end
    end
  end

  // Form the update matrix and the deviation
  assign diagonal = (round_entry[5:3] == round_entry[2:0]);
  assign three_minus_real = (diagonal ? 17'd24577 : 17'd1) - 17'($signed(round_real[15:0]));
  assign three_minus_imag = 17'd1 - 17'($signed(round_imag[15:0]));
  assign deviation_real = (diagonal ? 17'd8192 : 17'd0) - 17'($signed(round_real[15:0]));
  assign deviation_imag = 17'd0 - 17'($signed(round_imag[15:0]));

  always_ff @(posedge post_clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= round_valid & check;
    end
  end

  always_ff @(posedge post_clk) begin
    if (round_valid) begin
      update_entry <= round_entry;
      update_real <= 16'($signed(three_minus_real) >>> 1);
      update_imag <= 16'($signed(three_minus_imag) >>> 1);
      distance_real <= deviation_real;
      distance_imag <= deviation_imag;
      magnitude_real <= round_real[15] ? 16'(-round_real[15:0]) : round_real[15:0];
      magnitude_imag <= round_imag[15] ? 16'(-round_imag[15:0]) : round_imag[15:0];
    end
  end

  // Compare the deviation with the threshold
  // An entry fails when either part of d reaches the threshold in magnitude, which is the
  // same as the largest deviation not being below it.
  assign limit_high = {2'b00, threshold};
  assign limit_low = 18'd0 - {2'b00, threshold};

  always_ff @(posedge post_clk) begin
    if (rst) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= update_valid;
    end
  end

  always_ff @(posedge post_clk) begin
    if (update_valid) begin
      test_entry <= update_entry;
      test_fail <= ($signed(18'($signed(distance_real))) >= $signed(limit_high))
                 | ($signed(18'($signed(distance_real))) <= $signed(limit_low))
                 | ($signed(18'($signed(distance_imag))) >= $signed(limit_high))
                 | ($signed(18'($signed(distance_imag))) <= $signed(limit_low));
      test_sum <= 17'(magnitude_real) + 17'(magnitude_imag);
    end
  end

  // Accumulate the flags and the row sums
  assign row_total = ((test_entry[2:0] == 3'd0) ? 20'd0 : row_sum) + 20'(test_sum);

  always_ff @(posedge post_clk) begin
    if (rst) begin
      check_fail <= 1'b0;
      check_restart <= 1'b0;
      check_done <= 1'b0;
      row_sum <= '0;
    end else begin
      check_done <= test_valid & (test_entry == 6'd63);
      if (test_valid) begin
        row_sum <= row_total;
        if (test_entry == 6'd0) begin
          check_fail <= test_fail;
          check_restart <= 1'b0;
        end else begin
          check_fail <= check_fail | test_fail;
          if (test_entry[2:0] == 3'd7 && row_total >= 20'd24576) begin
            check_restart <= 1'b1;
          end
        end
      end
    end
  end

  // Announce each entry's write one cycle ahead
  // The write controls are registered from the stage before the entry, so the sequencer's
  // bank arbitration starts at a flop. A list never changes mode while entries of the one
  // before it are still in the pipeline, since a pass lasts at least eight cycles.
  always_ff @(posedge post_clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      entry_first <= 1'b0;
      entry_commit <= 1'b0;
    end else if (check) begin
      entry_valid <= round_valid;
      entry_first <= round_valid & (round_entry == 6'd0);
      entry_commit <= round_valid & (round_entry[2:0] == 3'd7);
    end else begin
      entry_valid <= advance;
      entry_first <= advance & (head == 6'd0);
      entry_commit <= advance & (wide ? ((head[1:0] == 2'd3) | (head == 6'd35)) : (head[2:0] == 3'd7));
    end
  end

  always_ff @(posedge post_clk) begin
    if (check) begin
      entry_enable <= 8'd1 << round_entry[2:0];
    end else if (wide) begin
      entry_enable <= 8'b11 << {head[1:0], 1'b0};
    end else begin
      entry_enable <= 8'd1 << head[2:0];
    end
  end

  // Present each entry to the write register
  always_comb begin
    if (check) begin
      entry_data = {8{update_imag, update_real}};
    end else if (wide) begin
      entry_data = {4{round_imag, round_real}};
    end else begin
      entry_data = {8{round_imag[15:0], round_real[15:0]}};
    end
  end

endmodule
