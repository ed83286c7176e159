// Covariance scaler

module scaler (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [31:0]  trace,
  input  logic [11:0]  load,
  input  logic         read_valid,
  input  logic [2:0]   read_row,
  input  logic [3:0]   read_word,
  input  logic         read_row_last,
  input  logic [255:0] s_data,
  output logic [4:0]   shift,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [7:0]   out_enable,
  output logic         out_commit
);

  // Map an upper-triangle index
  function automatic logic [5:0] upper_position(input logic [5:0] entry);
    logic [2:0] row;
    logic [5:0] start_index;
    row = 3'd0;
    start_index = 6'd0;
    for (int i = 1; i < 8; i++) begin
      if (entry >= 6'(8 * i - i * (i - 1) / 2)) begin
        row = 3'(i);
        start_index = 6'(8 * i - i * (i - 1) / 2);
      end
    end
    return {row, 3'(entry - start_index) + row};
  endfunction

  logic        scaler_clk;
  logic [3:0]  activity;

  logic [4:0]  top;
  logic [4:0]  exponent_shift;

  logic [4:0]  part_shift [8];

  logic [3:0]  member;
  logic [2:0]  column [4];
  logic [3:0]  lower;
  logic [3:0]  diagonal;

  logic        arrive_valid;
  logic        arrive_last;
  logic [3:0]  arrive_lower;
  logic [3:0]  arrive_diagonal;
  logic [7:0]  arrive_select [4];
  logic [31:0] widened [8];

  logic        shift_valid;
  logic        shift_last;
  logic [3:0]  shift_lower;
  logic [3:0]  shift_diagonal;
  logic [7:0]  shift_select [4];
  logic [16:0] shifted [8];
  logic [16:0] real_sum [4];
  logic [16:0] imag_sum [4];

  logic        round_valid;
  logic        round_last;
  logic [15:0] round_real [4];
  logic [15:0] round_imag [4];
  logic [7:0]  round_select [4];

  // Keep the clock open while reads drain
  always_ff @(posedge clk) begin
    if (rst) begin
      activity <= '0;
    end else begin
      activity <= {activity[2:0], read_valid};
    end
  end

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (start | read_valid | (|activity) | rst),
    .scan_en  (scan_en),
    .gated_clk(scaler_clk)
  );

  // Pick the exponent from the trace
  always_comb begin
    top = 5'd0;
    for (int b = 0; b < 32; b++) begin
      if (trace[b]) begin
        top = 5'(b);
      end
    end
  end

  assign exponent_shift = (top < 5'd15) ? 5'd1 : (top[0] ? top - 5'd12 : top - 5'd13);

  always_ff @(posedge scaler_clk) begin
    if (rst) begin
      shift <= 5'd1;
    end else if (start) begin
      shift <= exponent_shift;
    end
  end

  // Copy the shift for each part
  // Each part shifts by its own copy of h - 1, so no select net drives more than one part.
  // The copies are marked keep because synthesis would otherwise merge them.
  for (genvar k = 0; k < 8; k++) begin : g_shift_copy
    (* keep *) always_ff @(posedge scaler_clk) begin
      if (rst) begin
        part_shift[k] <= '0;
      end else if (start) begin
        part_shift[k] <= exponent_shift - 5'd1;
      end
    end
  end

  // Place the word's entries in the row
  // An upper entry (i, j) lands in column j of row i, its conjugate in column i of row j,
  // and the load goes on the diagonal. The placement is decoded from the read tags, a
  // cycle ahead of the data.
  for (genvar p = 0; p < 4; p++) begin : g_place
    logic [5:0] flat;
    logic [5:0] position;
    logic [2:0] upper_row;
    logic [2:0] upper_column;

    assign flat = {read_word[3:0], 2'(p)};
    assign position = upper_position(flat);
    assign upper_row = position[5:3];
    assign upper_column = position[2:0];
    assign member[p] = (flat < 6'd36) & ((upper_row == read_row) | (upper_column == read_row));
    assign column[p] = (upper_row == read_row) ? upper_column : upper_row;
    assign lower[p] = (upper_row != read_row);
    assign diagonal[p] = (upper_row == read_row) & (upper_column == read_row);
  end

  // Register the early control
  always_ff @(posedge scaler_clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= read_valid;
    end
  end

  always_ff @(posedge scaler_clk) begin
    arrive_last <= read_row_last;
    for (int p = 0; p < 4; p++) begin
      arrive_lower[p] <= lower[p];
      arrive_diagonal[p] <= diagonal[p];
      arrive_select[p] <= member[p] ? (8'd1 << column[p]) : 8'd0;
    end
  end

  // Shift every part one bit short
  for (genvar k = 0; k < 8; k++) begin : g_shift
    assign widened[k] = $signed(s_data[32 * k +: 32]) >>> part_shift[k];
  end

  always_ff @(posedge scaler_clk) begin
    if (rst) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= arrive_valid;
    end
  end

  always_ff @(posedge scaler_clk) begin
    if (arrive_valid) begin
      shift_last <= arrive_last;
      shift_lower <= arrive_lower;
      shift_diagonal <= arrive_diagonal;
      for (int p = 0; p < 4; p++) begin
        shift_select[p] <= arrive_select[p];
      end
      for (int k = 0; k < 8; k++) begin
        shifted[k] <= widened[k][16:0];
      end
    end
  end

  // Round with the load and the conjugate folded in
  // Adding the rounding bit and then shifting rounds half up. Twice the load is even, so
  // it joins the same adder as {load, 1}. The negated rounded part equals the rounded
  // inverted part, so a conjugate costs an inversion ahead of the adder.
  for (genvar p = 0; p < 4; p++) begin : g_round
    assign real_sum[p] = shifted[2 * p] + (shift_diagonal[p] ? {4'd0, load, 1'b1} : 17'd1);
    assign imag_sum[p] = (shift_lower[p] ? ~shifted[2 * p + 1] : shifted[2 * p + 1]) + 17'd1;
  end

  always_ff @(posedge scaler_clk) begin
    if (rst) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= shift_valid;
    end
  end

  always_ff @(posedge scaler_clk) begin
    if (shift_valid) begin
      round_last <= shift_last;
      for (int p = 0; p < 4; p++) begin
        round_real[p] <= real_sum[p][16:1];
        round_imag[p] <= imag_sum[p][16:1];
        round_select[p] <= shift_select[p];
      end
    end
  end

  // Drive the row word
  always_comb begin
    out_data = '0;
    out_enable = '0;
    for (int j = 0; j < 8; j++) begin
      for (int p = 0; p < 4; p++) begin
        if (round_select[p][j]) begin
          out_data[32 * j +: 32] = out_data[32 * j +: 32] | {round_imag[p], round_real[p]};
          out_enable[j] = round_valid;
        end
      end
    end
  end

  assign out_valid = round_valid;
  assign out_commit = round_valid & round_last;

endmodule
