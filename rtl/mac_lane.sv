// Complex multiply-accumulate lane

module mac_lane #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         select_load,
  input  logic         select_product,
  input  logic [6:0]   select_base,
  input  logic         operand_valid,
  input  logic         operand_first,
  input  logic         operand_last,
  input  logic         operand_product,
  input  logic [3:0]   operand_shift,
  input  logic [255:0] operand_word,
  input  logic [31:0]  a_even,
  input  logic [31:0]  a_odd,
  output logic         result_valid,
  output logic [39:0]  result_real,
  output logic [39:0]  result_imag
);

  // Map an upper-triangle index
  function automatic logic [5:0] upper_position(input logic [6:0] entry);
    logic [2:0] row;
    logic [6:0] start;
    row = 3'd0;
    start = 7'd0;
    for (int i = 1; i < 8; i++) begin
      if (entry >= 7'(8 * i - i * (i - 1) / 2)) begin
        row = 3'(i);
        start = 7'(8 * i - i * (i - 1) / 2);
      end
    end
    return {row, 3'(entry - start) + row};
  endfunction

  logic [6:0]  entry;
  logic [5:0]  position;
  logic        lane_active;
  logic [2:0]  lane_row;
  logic [2:0]  lane_column;

  logic [31:0] row_entry;
  logic [31:0] first_operand;
  logic [31:0] second_operand;
  logic        accept;

  logic        select_valid;
  logic        select_first;
  logic        select_last;
  logic        select_conjugate;
  logic [3:0]  select_shift;
  logic [15:0] a_real;
  logic [15:0] a_imag;
  logic [15:0] b_real;
  logic [15:0] b_imag;

  logic        partial_valid;
  logic        partial_first;
  logic        partial_last;
  logic        partial_conjugate;
  logic [3:0]  partial_shift;
  logic [23:0] rr_low;
  logic [23:0] rr_high;
  logic [23:0] ii_low;
  logic [23:0] ii_high;
  logic [23:0] ir_low;
  logic [23:0] ir_high;
  logic [23:0] ri_low;
  logic [23:0] ri_high;

  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic        product_conjugate;
  logic [3:0]  product_shift;
  logic [31:0] rr;
  logic [31:0] ii;
  logic [31:0] ir;
  logic [31:0] ri;

  logic        sum_valid;
  logic        sum_first;
  logic        sum_last;
  logic [3:0]  sum_shift;
  logic [32:0] sum_real;
  logic [32:0] sum_imag;

  logic [39:0] offset;
  logic [39:0] base_real;
  logic [39:0] base_imag;
  logic [39:0] accumulator_real;
  logic [39:0] accumulator_imag;

  // Assign the lane entry
  assign entry = select_base + 7'(INDEX);
  assign position = upper_position(entry);

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_active <= 1'b0;
      lane_row <= '0;
      lane_column <= '0;
    end else if (select_load) begin
      if (select_product) begin
        lane_active <= (entry < 7'd64);
        lane_row <= entry[5:3];
        lane_column <= entry[2:0];
      end else begin
        lane_active <= (entry < 7'd36);
        lane_row <= position[5:3];
        lane_column <= position[2:0];
      end
    end
  end

  // Select the two operands
  assign row_entry = lane_row[0] ? a_odd : a_even;
  assign first_operand = operand_product ? row_entry : operand_word[32 * lane_row +: 32];
  assign second_operand = operand_word[32 * lane_column +: 32];
  assign accept = operand_valid & lane_active;

  always_ff @(posedge clk) begin
    if (accept) begin
      a_real <= first_operand[15:0];
      a_imag <= first_operand[31:16];
      b_real <= second_operand[15:0];
      b_imag <= second_operand[31:16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    select_first <= operand_first;
    select_last <= operand_last;
    select_conjugate <= ~operand_product;
    select_shift <= operand_shift;
  end

  // Form the partial products
  // Each 16x16 product is split into two 16x8 halves on the bytes of B, so that no
  // multiplier spans more than one stage.
  always_ff @(posedge clk) begin
    rr_low <= 24'($signed(a_real) * $signed({1'b0, b_real[7:0]}));
    rr_high <= 24'($signed(a_real) * $signed(b_real[15:8]));
    ii_low <= 24'($signed(a_imag) * $signed({1'b0, b_imag[7:0]}));
    ii_high <= 24'($signed(a_imag) * $signed(b_imag[15:8]));
    ir_low <= 24'($signed(a_imag) * $signed({1'b0, b_real[7:0]}));
    ir_high <= 24'($signed(a_imag) * $signed(b_real[15:8]));
    ri_low <= 24'($signed(a_real) * $signed({1'b0, b_imag[7:0]}));
    ri_high <= 24'($signed(a_real) * $signed(b_imag[15:8]));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_first <= select_first;
    partial_last <= select_last;
    partial_conjugate <= select_conjugate;
    partial_shift <= select_shift;
  end

  // Join the halves
  always_ff @(posedge clk) begin
    rr <= {rr_high, 8'd0} + 32'($signed(rr_low));
    ii <= {ii_high, 8'd0} + 32'($signed(ii_low));
    ir <= {ir_high, 8'd0} + 32'($signed(ir_low));
    ri <= {ri_high, 8'd0} + 32'($signed(ri_low));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= partial_first;
    product_last <= partial_last;
    product_conjugate <= partial_conjugate;
    product_shift <= partial_shift;
  end

  // Combine the complex parts
  // R formation multiplies by the conjugate of the second port.
  always_ff @(posedge clk) begin
    if (product_conjugate) begin
      sum_real <= 33'($signed(rr)) + 33'($signed(ii));
      sum_imag <= 33'($signed(ir)) - 33'($signed(ri));
    end else begin
      sum_real <= 33'($signed(rr)) - 33'($signed(ii));
      sum_imag <= 33'($signed(ir)) + 33'($signed(ri));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_first <= product_first;
    sum_last <= product_last;
    sum_shift <= product_shift;
  end

  // Accumulate
  // The first product of a pass adds to the rounding offset instead of the old sum, so the
  // accumulator already holds the sum plus half an output step and matrix_post only shifts.
  // The mux sits ahead of the adder, so the loop is one mux and one 40-bit adder.
  assign offset = 40'd1 << (sum_shift - 4'd1);
  assign base_real = sum_first ? offset : accumulator_real;
  assign base_imag = sum_first ? offset : accumulator_imag;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      accumulator_real <= base_real + 40'($signed(sum_real));
      accumulator_imag <= base_imag + 40'($signed(sum_imag));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= sum_valid & sum_last;
    end
  end

  assign result_real = accumulator_real;
  assign result_imag = accumulator_imag;

endmodule
