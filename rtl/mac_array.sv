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
  input  logic                    row_from_operand,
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

  // Build one operand group per lane pair
  // Every group registers its own copy of the control, the broadcast word and both row
  // registers from the bank buses, so that no operand net fans out to more than two lanes.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic         load_valid;
    logic         load_first;
    logic         load_last;
    logic         load_product;
    logic [3:0]   load_shift;
    logic [5:0]   load_source;
    logic [2:0]   load_column;
    logic [6:0]   load_base;
    logic         load_row;
    logic [3:0]   load_row_source;
    logic         load_parity;
    logic         load_from_operand;

    logic         operand_valid;
    logic         operand_first;
    logic         operand_last;
    logic         operand_product;
    logic [3:0]   operand_shift;
    logic [2:0]   operand_column;
    logic         operand_to_row;
    logic         operand_parity;

    logic [255:0] operand_word;
    logic [255:0] row_even;
    logic [255:0] row_odd;

    logic [255:0] selected_word;
    logic [255:0] selected_row;

    // Register the control one cycle ahead of the data
    (* keep *) always_ff @(posedge array_clk) begin
      if (rst) begin
        load_valid <= 1'b0;
        load_row <= 1'b0;
        load_from_operand <= 1'b0;
      end else begin
        load_valid <= op_valid;
        load_row <= row_load;
        load_from_operand <= op_valid & row_from_operand;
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
      load_row_source <= row_source;
      load_parity <= row_parity;
    end

    // Select the arriving words
    assign selected_word = ({256{load_source[0]}} & re_data_0)
                         | ({256{load_source[1]}} & re_data_1)
                         | ({256{load_source[2]}} & bank_r_data)
                         | ({256{load_source[3]}} & bank_s_data)
                         | ({256{load_source[4]}} & bank_x_data)
                         | ({256{load_source[5]}} & bank_t_data);
    assign selected_row = ({256{load_row_source[0]}} & bank_r_data)
                        | ({256{load_row_source[1]}} & bank_s_data)
                        | ({256{load_row_source[2]}} & bank_x_data)
                        | ({256{load_row_source[3]}} & bank_t_data);

    (* keep *) always_ff @(posedge array_clk) begin
      if (load_valid) begin
        operand_word <= selected_word;
      end
    end

    // Load the row registers
    // A row read beside the B word lands at the pass boundary. A row taken from the B word
    // itself is copied one cycle later, after the last product of the pass has read the old row.
    (* keep *) always_ff @(posedge array_clk) begin
      if (load_row && !load_parity) begin
        row_even <= selected_row;
      end else if (operand_to_row && !operand_parity) begin
        row_even <= operand_word;
      end
    end

    (* keep *) always_ff @(posedge array_clk) begin
      if (load_row && load_parity) begin
        row_odd <= selected_row;
      end else if (operand_to_row && operand_parity) begin
        row_odd <= operand_word;
      end
    end

    // Pass the control to the lanes
    (* keep *) always_ff @(posedge array_clk) begin
      if (rst) begin
        operand_valid <= 1'b0;
        operand_to_row <= 1'b0;
      end else begin
        operand_valid <= load_valid;
        operand_to_row <= load_from_operand;
      end
    end

    (* keep *) always_ff @(posedge array_clk) begin
      operand_first <= load_first;
      operand_last <= load_last;
      operand_product <= load_product;
      operand_shift <= load_shift;
      operand_column <= load_column;
      operand_parity <= load_parity;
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
      .operand_column (g_pair[l / 2].operand_column),
      .operand_word   (g_pair[l / 2].operand_word),
      .row_even       (g_pair[l / 2].row_even),
      .row_odd        (g_pair[l / 2].row_odd),
      .result_valid   (lane_result_valid[l]),
      .result_real    (result_real[40 * l +: 40]),
      .result_imag    (result_imag[40 * l +: 40])
    );
  end

  // Report a finished pass
  assign result_valid = |lane_result_valid;

endmodule
