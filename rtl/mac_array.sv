// MAC array

module mac_array #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    op_valid,
  input  logic                    op_first,
  input  logic                    op_last,
  input  logic                    op_product,
  input  logic [3:0]              op_shift,
  input  logic [5:0]              op_source,
  input  logic [2:0]              op_column,
  input  logic [6:0]              op_base,
  input  logic                    row_load,
  input  logic [3:0]              row_source,
  input  logic                    row_parity,
  input  logic                    row_bypass,
  input  logic [255:0]            re_data_0,
  input  logic [255:0]            re_data_1,
  input  logic [255:0]            bank_r_data,
  input  logic [255:0]            bank_s_data,
  input  logic [255:0]            bank_x_data,
  input  logic [255:0]            bank_t_data,
  output logic                    result_valid,
  output logic [LANES * 40 - 1:0] result_real,
  output logic [LANES * 40 - 1:0] result_imag
);

  localparam int PAIRS = (LANES + 1) / 2;
  localparam int DEPTH = 7;

  logic             array_clk;
  logic [DEPTH-1:0] activity;
  logic [LANES-1:0] lane_result_valid;

  logic             row_even_clk;
  logic             row_odd_clk;
  logic             row_write;
  logic [3:0]       row_write_source;
  logic             row_write_parity;
  logic [255:0]     row_even;
  logic [255:0]     row_odd;
  logic [255:0]     arriving_row;

  // Track work in the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      activity <= '0;
    end else begin
      activity <= {activity[DEPTH-2:0], op_valid | row_load};
    end
  end

  // Gate the array clock
  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (op_valid | row_load | (|activity) | rst),
    .scan_en  (scan_en),
    .gated_clk(array_clk)
  );

  // Load the row registers
  // A row needed by the first product of a pass is loaded with that product and bypassed
  // to it. A row taken from the last B word of a square pass is loaded after that product
  // has picked its A entry from the old row.
  always_ff @(posedge array_clk) begin
    if (rst) begin
      row_write <= 1'b0;
    end else begin
      row_write <= row_load;
    end
  end

  always_ff @(posedge array_clk) begin
    row_write_source <= row_source;
    row_write_parity <= row_parity;
  end

  assign arriving_row = ({256{row_write_source[0]}} & bank_r_data)
                      | ({256{row_write_source[1]}} & bank_s_data)
                      | ({256{row_write_source[2]}} & bank_x_data)
                      | ({256{row_write_source[3]}} & bank_t_data);

  // Gate each row register on its own load
  // The row registers load rarely while the array runs, so each gate passes only the load
  // edges. The gates take the free-running clock, because row_write is low whenever the
  // array gate is closed. The row registers have no reset, so their enables carry no reset
  // term.
  clock_gate u_row_even_gate (
    .clk      (clk),
    .enable   (row_write && !row_write_parity),
    .scan_en  (scan_en),
    .gated_clk(row_even_clk)
  );

  clock_gate u_row_odd_gate (
    .clk      (clk),
    .enable   (row_write && row_write_parity),
    .scan_en  (scan_en),
    .gated_clk(row_odd_clk)
  );

  always_ff @(posedge row_even_clk) begin
    row_even <= arriving_row;
  end

  always_ff @(posedge row_odd_clk) begin
    row_odd <= arriving_row;
  end

  // Build one operand group per lane pair
  // Every group registers its own copy of the control, the broadcast word and the two A
  // entries of the current column, so that no operand net fans out to more than two lanes.
  // The flops are marked keep because the copies are identical and synthesis would
  // otherwise merge them.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic         load_valid;
    logic         load_first;
    logic         load_last;
    logic         load_product;
    logic [3:0]   load_shift;
    logic [5:0]   load_source;
    logic [2:0]   load_column;
    logic [6:0]   load_base;
    logic         load_bypass_even;
    logic         load_bypass_odd;

    logic         operand_valid;
    logic         operand_first;
    logic         operand_last;
    logic         operand_product;
    logic [3:0]   operand_shift;

    logic [255:0] operand_word;
    logic [31:0]  a_even;
    logic [31:0]  a_odd;

    logic [255:0] selected_word;

    // Register the early control
    (* keep *) always_ff @(posedge array_clk) begin
      if (rst) begin
        load_valid <= 1'b0;
      end else begin
        load_valid <= op_valid;
      end
    end

    (* keep *) always_ff @(posedge array_clk) begin
      load_first <= op_first;
      load_last <= op_last;
      load_product <= op_product;
      load_shift <= op_shift;
      load_source <= op_source;
      load_column <= op_column;
      load_base <= op_base;
      load_bypass_even <= row_load & row_bypass & ~row_parity;
      load_bypass_odd <= row_load & row_bypass & row_parity;
    end

    // Select the arriving word
    assign selected_word = ({256{load_source[0]}} & re_data_0)
                         | ({256{load_source[1]}} & re_data_1)
                         | ({256{load_source[2]}} & bank_r_data)
                         | ({256{load_source[3]}} & bank_s_data)
                         | ({256{load_source[4]}} & bank_x_data)
                         | ({256{load_source[5]}} & bank_t_data);

    (* keep *) always_ff @(posedge array_clk) begin
      if (load_valid) begin
        operand_word <= selected_word;
      end
    end

    // Pick the A entries of this column
    (* keep *) always_ff @(posedge array_clk) begin
      if (load_valid) begin
        a_even <= load_bypass_even ? arriving_row[32 * load_column +: 32] : row_even[32 * load_column +: 32];
        a_odd <= load_bypass_odd ? arriving_row[32 * load_column +: 32] : row_odd[32 * load_column +: 32];
      end
    end

    // Pass the control to the lanes
    (* keep *) always_ff @(posedge array_clk) begin
      if (rst) begin
        operand_valid <= 1'b0;
      end else begin
        operand_valid <= load_valid;
      end
    end

    (* keep *) always_ff @(posedge array_clk) begin
      operand_first <= load_first;
      operand_last <= load_last;
      operand_product <= load_product;
      operand_shift <= load_shift;
    end
  end

  // Place the lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mac_lane #(
      .INDEX(l)
    ) u_lane (
      .clk            (array_clk),
      .rst            (rst),
      .select_load    (g_pair[l / 2].load_valid & g_pair[l / 2].load_first),
      .select_product (g_pair[l / 2].load_product),
      .select_base    (g_pair[l / 2].load_base),
      .operand_valid  (g_pair[l / 2].operand_valid),
      .operand_first  (g_pair[l / 2].operand_first),
      .operand_last   (g_pair[l / 2].operand_last),
      .operand_product(g_pair[l / 2].operand_product),
      .operand_shift  (g_pair[l / 2].operand_shift),
      .operand_word   (g_pair[l / 2].operand_word),
      .a_even         (g_pair[l / 2].a_even),
      .a_odd          (g_pair[l / 2].a_odd),
      .result_valid   (lane_result_valid[l]),
      .result_real    (result_real[40 * l +: 40]),
      .result_imag    (result_imag[40 * l +: 40])
    );
  end

  // Report a finished pass
  assign result_valid = |lane_result_valid;

endmodule
