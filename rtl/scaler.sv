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
  logic [2:0]  activity;

  logic [4:0]  top;
  logic [4:0]  exponent_shift;

  logic        arrive_valid;
  logic [2:0]  arrive_row;
  logic [3:0]  arrive_word;
  logic        arrive_last;
  logic [31:0] widened [8];

  logic [15:0] halved [8];

  logic        round_valid;
  logic [2:0]  round_row;
  logic [3:0]  round_word;
  logic        round_last;
  logic [15:0] rounded [8];

  logic [3:0]  member;
  logic [2:0]  column [4];
  logic [3:0]  lower;
  logic [3:0]  diagonal;
  logic [31:0] placed [4];

  // Keep the clock open while reads drain
  always_ff @(posedge clk) begin
    if (rst) begin
      activity <= '0;
    end else begin
      activity <= {activity[1:0], read_valid};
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

  // Register the early control
  always_ff @(posedge scaler_clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= read_valid;
    end
  end

  always_ff @(posedge scaler_clk) begin
    arrive_row <= read_row;
    arrive_word <= read_word;
    arrive_last <= read_row_last;
  end

  // Shift and round every part
  // The shift stops one bit short, and adding that bit rounds half up.
  for (genvar k = 0; k < 8; k++) begin : g_shift
    assign widened[k] = $signed(s_data[32 * k +: 32]) >>> (shift - 5'd1);
    assign halved[k] = 16'((widened[k][16:0] + 17'd1) >> 1);
  end

  always_ff @(posedge scaler_clk) begin
    if (rst) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= arrive_valid;
    end
  end

  always_ff @(posedge scaler_clk) begin
    if (arrive_valid) begin
      round_row <= arrive_row;
      round_word <= arrive_word;
      round_last <= arrive_last;
      for (int k = 0; k < 8; k++) begin
        rounded[k] <= halved[k];
      end
    end
  end

  // Place the word's entries in the row
  // An upper entry (i, j) lands in column j of row i, its conjugate in column i of row j,
  // and the load goes on the diagonal.
  for (genvar p = 0; p < 4; p++) begin : g_place
    logic [5:0] flat;
    logic [5:0] position;
    logic [2:0] upper_row;
    logic [2:0] upper_column;
    logic [15:0] real_part;
    logic [15:0] imag_part;

    assign flat = {round_word[3:0], 2'(p)};
    assign position = upper_position(flat);
    assign upper_row = position[5:3];
    assign upper_column = position[2:0];
    assign member[p] = (flat < 6'd36) & ((upper_row == round_row) | (upper_column == round_row));
    assign column[p] = (upper_row == round_row) ? upper_column : upper_row;
    assign lower[p] = (upper_row != round_row);
    assign diagonal[p] = (upper_row == round_row) & (upper_column == round_row);
    assign real_part = rounded[2 * p] + (diagonal[p] ? {4'd0, load} : 16'd0);
    assign imag_part = lower[p] ? 16'(-rounded[2 * p + 1]) : rounded[2 * p + 1];
    assign placed[p] = {imag_part, real_part};
  end

  always_comb begin
    out_data = '0;
    out_enable = '0;
    for (int j = 0; j < 8; j++) begin
      for (int p = 0; p < 4; p++) begin
        if (member[p] && column[p] == 3'(j)) begin
          out_data[32 * j +: 32] = placed[p];
          out_enable[j] = round_valid;
        end
      end
    end
  end

  assign out_valid = round_valid;
  assign out_commit = round_valid & round_last;

endmodule
