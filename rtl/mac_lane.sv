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

  // Recode a multiplier into radix-4 Booth digits
  // Each digit drives four one-hot selects: +A, +2A, -A and -2A. Negating the multiplier
  // swaps the signs, so a subtracted product costs nothing here.
  function automatic logic [31:0] booth_selects(input logic [15:0] multiplier, input logic negate);
    logic [16:0] bits;
    logic        high;
    logic        single;
    logic        double;
    logic        minus;
    logic [31:0] selects;
    bits = {multiplier, 1'b0};
    for (int k = 0; k < 8; k++) begin
      high = bits[2 * k + 2];
      single = bits[2 * k + 1] ^ bits[2 * k];
      double = (high & ~bits[2 * k + 1] & ~bits[2 * k]) | (~high & bits[2 * k + 1] & bits[2 * k]);
      minus = high ^ negate;
      selects[4 * k +: 4] = {minus & double, minus & single, ~minus & double, ~minus & single};
    end
    return selects;
  endfunction

  // Form one Booth row
  // The row is 18 bits with its sign inverted. The constant that the inversion leaves is
  // added through free bits of the first rows (see row_extension).
  function automatic logic [17:0] booth_row(input logic [15:0] multiplicand, input logic [16:0] negated,
                                            input logic [3:0] selects);
    logic [17:0] plus;
    logic [17:0] minus;
    logic [17:0] row;
    plus = 18'($signed(multiplicand));
    minus = 18'($signed(negated));
    row = ({18{selects[0]}} & plus)
        | ({18{selects[1]}} & {plus[16:0], 1'b0})
        | ({18{selects[2]}} & minus)
        | ({18{selects[3]}} & {minus[16:0], 1'b0});
    return {~row[17], row[16:0]};
  endfunction

  // Place the sign-extension constant
  // Inverting the sign of all 16 rows of a complex part leaves -21845 x 2^18, which is
  // 0x2AAB x 2^18 modulo 2^33. Its bits go above rows 0 to 6 of the first product, where
  // those rows are empty, so no column of the tree grows.
  function automatic logic [32:0] row_extension(input int k);
    if (k == 0) begin
      return 33'h3 << 18;
    end
    if (k < 7) begin
      return 33'd1 << (19 + 2 * k);
    end
    return '0;
  endfunction

  // Compress four rows into two
  // The carry into the next bit comes from the first three rows only, so it never ripples.
  function automatic logic [65:0] compress(input logic [32:0] first, input logic [32:0] second,
                                           input logic [32:0] third, input logic [32:0] fourth);
    logic [32:0] across;
    logic [32:0] parity;
    logic [32:0] sum;
    logic [32:0] carry;
    across = (first & second) | (first & third) | (second & third);
    parity = first ^ second ^ third ^ fourth;
    sum = parity ^ {across[31:0], 1'b0};
    carry = (parity & {across[31:0], 1'b0}) | (~parity & fourth);
    return {carry[31:0], 1'b0, sum};
  endfunction

  logic [6:0]  entry;
  logic [5:0]  position;
  logic        lane_active;
  logic        lane_odd;
  logic [7:0]  row_select;
  logic [7:0]  column_select;

  logic [31:0] row_entry;
  logic [31:0] row_part;
  logic [31:0] column_part;
  logic [31:0] first_operand;
  logic [31:0] second_operand;
  logic        accept;

  logic        select_valid;
  logic        select_first;
  logic        select_last;
  logic [3:0]  select_shift;
  logic [15:0] a_real;
  logic [15:0] a_imag;
  logic [16:0] negated_real;
  logic [16:0] negated_imag;
  logic [31:0] b_real_selects;
  logic [31:0] ii_selects;
  logic [31:0] ri_selects;

  logic [32:0] real_rows [16];
  logic [32:0] imag_rows [16];
  logic [65:0] real_first [4];
  logic [65:0] imag_first [4];

  logic        partial_valid;
  logic        partial_first;
  logic        partial_last;
  logic [3:0]  partial_shift;
  logic [32:0] real_partial [8];
  logic [32:0] imag_partial [8];

  logic [65:0] real_second [2];
  logic [65:0] imag_second [2];
  logic [65:0] real_pair;
  logic [65:0] imag_pair;

  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic [3:0]  product_shift;
  logic [32:0] real_sum;
  logic [32:0] real_carry;
  logic [32:0] imag_sum;
  logic [32:0] imag_carry;

  logic        sum_valid;
  logic [3:0]  sum_first;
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

  // Hold the row and column as one-hot selects
  // Each select line then drives the 32 bits of one word part, instead of a binary select
  // driving every level of two 8:1 multiplexers.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_active <= 1'b0;
      lane_odd <= 1'b0;
      row_select <= '0;
      column_select <= '0;
    end else if (select_load) begin
      if (select_product) begin
        lane_active <= (entry < 7'd64);
        lane_odd <= entry[3];
        row_select <= 8'd1 << entry[5:3];
        column_select <= 8'd1 << entry[2:0];
      end else begin
        lane_active <= (entry < 7'd36);
        lane_odd <= position[3];
        row_select <= 8'd1 << position[5:3];
        column_select <= 8'd1 << position[2:0];
      end
    end
  end

  // Select the two operands
  always_comb begin
    row_part = '0;
    column_part = '0;
    for (int j = 0; j < 8; j++) begin
      row_part = row_part | ({32{row_select[j]}} & operand_word[32 * j +: 32]);
      column_part = column_part | ({32{column_select[j]}} & operand_word[32 * j +: 32]);
    end
  end

  assign row_entry = lane_odd ? a_odd : a_even;
  assign first_operand = operand_product ? row_entry : row_part;
  assign second_operand = column_part;
  assign accept = operand_valid & lane_active;

  // Register the multiplicand, its negation and the recoded multiplier
  // A product subtracts ai bi from the real part, and R formation, which multiplies by the
  // conjugate, subtracts ar bi from the imaginary part.
  always_ff @(posedge clk) begin
    if (accept) begin
      a_real <= first_operand[15:0];
      a_imag <= first_operand[31:16];
      negated_real <= 17'd0 - 17'($signed(first_operand[15:0]));
      negated_imag <= 17'd0 - 17'($signed(first_operand[31:16]));
      b_real_selects <= booth_selects(second_operand[15:0], 1'b0);
      ii_selects <= booth_selects(second_operand[31:16], operand_product);
      ri_selects <= booth_selects(second_operand[31:16], ~operand_product);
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
    select_shift <= operand_shift;
  end

  // Build the Booth rows of both complex parts
  // Rows alternate between the two products of a part, so each compressor of the first
  // level takes two neighbouring digits of both.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      real_rows[2 * k] = (33'(booth_row(a_real, negated_real, b_real_selects[4 * k +: 4])) << (2 * k)) | row_extension(k);
      real_rows[2 * k + 1] = 33'(booth_row(a_imag, negated_imag, ii_selects[4 * k +: 4])) << (2 * k);
      imag_rows[2 * k] = (33'(booth_row(a_imag, negated_imag, b_real_selects[4 * k +: 4])) << (2 * k)) | row_extension(k);
      imag_rows[2 * k + 1] = 33'(booth_row(a_real, negated_real, ri_selects[4 * k +: 4])) << (2 * k);
    end
    for (int g = 0; g < 4; g++) begin
      real_first[g] = compress(real_rows[4 * g], real_rows[4 * g + 1], real_rows[4 * g + 2], real_rows[4 * g + 3]);
      imag_first[g] = compress(imag_rows[4 * g], imag_rows[4 * g + 1], imag_rows[4 * g + 2], imag_rows[4 * g + 3]);
    end
  end

  // Reduce 16 rows to 8
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      real_partial[2 * g] <= real_first[g][32:0];
      real_partial[2 * g + 1] <= real_first[g][65:33];
      imag_partial[2 * g] <= imag_first[g][32:0];
      imag_partial[2 * g + 1] <= imag_first[g][65:33];
    end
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
    partial_shift <= select_shift;
  end

  // Reduce 8 rows to 2
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      real_second[g] = compress(real_partial[4 * g], real_partial[4 * g + 1], real_partial[4 * g + 2], real_partial[4 * g + 3]);
      imag_second[g] = compress(imag_partial[4 * g], imag_partial[4 * g + 1], imag_partial[4 * g + 2], imag_partial[4 * g + 3]);
    end
    real_pair = compress(real_second[0][32:0], real_second[0][65:33], real_second[1][32:0], real_second[1][65:33]);
    imag_pair = compress(imag_second[0][32:0], imag_second[0][65:33], imag_second[1][32:0], imag_second[1][65:33]);
  end

  always_ff @(posedge clk) begin
    real_sum <= real_pair[32:0];
    real_carry <= real_pair[65:33];
    imag_sum <= imag_pair[32:0];
    imag_carry <= imag_pair[65:33];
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
    product_shift <= partial_shift;
  end

  // Resolve the complex parts
  // Both parts fit 33 bits, so the tree works modulo 2^33.
  always_ff @(posedge clk) begin
    sum_real <= real_sum + real_carry;
    sum_imag <= imag_sum + imag_carry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_last <= product_last;
    sum_shift <= product_shift;
  end

  // Copy the first flag
  // Each copy selects 20 accumulator bits, so the select needs no buffer chain in the
  // loop. The copies are marked keep because synthesis would otherwise merge them.
  for (genvar c = 0; c < 4; c++) begin : g_first
    (* keep *) always_ff @(posedge clk) begin
      sum_first[c] <= product_first;
    end
  end

  // Accumulate
  // The first product of a pass adds to the rounding offset instead of the old sum, so the
  // accumulator already holds the sum plus half an output step and matrix_post only shifts.
  // The mux sits ahead of the adder, so the loop is one mux and one 40-bit adder.
  assign offset = 40'd1 << (sum_shift - 4'd1);
  assign base_real[19:0] = sum_first[0] ? offset[19:0] : accumulator_real[19:0];
  assign base_real[39:20] = sum_first[1] ? offset[39:20] : accumulator_real[39:20];
  assign base_imag[19:0] = sum_first[2] ? offset[19:0] : accumulator_imag[19:0];
  assign base_imag[39:20] = sum_first[3] ? offset[39:20] : accumulator_imag[39:20];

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
