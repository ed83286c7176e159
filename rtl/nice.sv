// Blackthorn-NICE top

module nice #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic [7:0]   s_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [19:0]  m_axis_tuser,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int RESET_STREAM_IN = 0;
  localparam int RESET_TREADY = 1;
  localparam int RESET_STREAM_OUT = 2;
  localparam int RESET_TVALID = 3;
  localparam int RESET_SEQUENCER = 4;
  localparam int RESET_MAC = 5;
  localparam int RESET_POST = 6;
  localparam int RESET_SMOOTHER = 7;
  localparam int RESET_SCALER = 8;
  localparam int RESET_MEMORIES = 9;
  localparam int RESET_APB = 10;
  localparam int CORE_RESETS = 11;

  logic [CORE_RESETS-1:0]  core_rst;
  logic                    apb_rst;

  logic [1:0]              re_write_en;
  logic [5:0]              re_write_addr;
  logic [255:0]            re_write_data;
  logic [1:0]              re_read_en;
  logic [5:0]              re_read_addr;
  logic [255:0]            re_data_0;
  logic [255:0]            re_data_1;

  logic                    rbg_valid;
  logic                    rbg_buffer;
  logic                    rbg_carrier;
  logic [6:0]              rbg_index;
  logic                    rbg_short;
  logic                    rbg_after_drop;
  logic                    rbg_release;
  logic                    drop_pulse;

  logic [3:0]              cfg_smooth;
  logic [11:0]             cfg_load;
  logic [15:0]             cfg_threshold;
  logic [3:0]              cfg_cap;
  logic                    cfg_hold;
  logic [15:0]             status_completed;
  logic [7:0]              status_dropped;
  logic                    status_busy;

  logic [3:0]              bank_ce;
  logic [3:0]              bank_we;
  logic [5:0]              bank_r_addr;
  logic [5:0]              bank_s_addr;
  logic [5:0]              bank_x_addr;
  logic [5:0]              bank_t_addr;
  logic [255:0]            bank_write_data;
  logic [255:0]            bank_r_data;
  logic [255:0]            bank_s_data;
  logic [255:0]            bank_x_data;
  logic [255:0]            bank_t_data;

  logic                    mac_op_valid;
  logic                    mac_op_first;
  logic                    mac_op_last;
  logic                    mac_op_product;
  logic [3:0]              mac_op_shift;
  logic [5:0]              mac_op_source;
  logic [2:0]              mac_op_column;
  logic [6:0]              mac_op_base;
  logic                    mac_row_load;
  logic [3:0]              mac_row_source;
  logic                    mac_row_parity;
  logic                    mac_row_bypass;
  logic                    result_valid;
  logic [LANES * 40 - 1:0] result_real;
  logic [LANES * 40 - 1:0] result_imag;

  logic                    post_wide;
  logic                    post_check;
  logic [3:0]              post_shift;
  logic [15:0]             post_threshold;
  logic                    post_entry_valid;
  logic                    post_entry_first;
  logic [255:0]            post_entry_data;
  logic [7:0]              post_entry_enable;
  logic                    post_entry_commit;
  logic                    post_check_done;
  logic                    post_check_fail;
  logic                    post_check_restart;

  logic                    smooth_valid;
  logic [3:0]              smooth_word;
  logic                    smooth_last;
  logic                    smooth_first;
  logic [3:0]              smooth_shift;
  logic                    smooth_out_valid;
  logic [255:0]            smooth_out_data;
  logic                    smooth_done;
  logic [31:0]             trace;

  logic                    scale_start;
  logic [11:0]             scale_load;
  logic                    scale_valid;
  logic [2:0]              scale_row;
  logic [3:0]              scale_word;
  logic                    scale_row_last;
  logic [4:0]              scale_shift;
  logic                    scale_out_valid;
  logic [255:0]            scale_out_data;
  logic [7:0]              scale_out_enable;
  logic                    scale_out_commit;

  logic                    out_load;
  logic [255:0]            out_data;
  logic                    out_last;
  logic [19:0]             out_user;
  logic                    out_full;

  // Tie off the scan outputs
  assign scan_out = '0;

  // Synchronize the resets
  // The core reset has one copy for each unit and one for each handshake output, so that
  // no reset tree spans the block and the port masks see a flop of their own.
  reset_synchronizer #(
    .COPIES(CORE_RESETS)
  ) u_core_reset (
    .clk      (core_clk),
    .reset_n  (core_rst_n),
    .scan_mode(scan_mode),
    .rst      (core_rst)
  );

  reset_synchronizer u_apb_reset (
    .clk      (apb_pclk),
    .reset_n  (apb_presetn),
    .scan_mode(scan_mode),
    .rst      (apb_rst)
  );

  // Receive the residuals
  stream_in u_stream_in (
    .clk           (core_clk),
    .rst           (core_rst[RESET_STREAM_IN]),
    .port_rst      (core_rst[RESET_TREADY]),
    .scan_en       (scan_en),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .re_write_en   (re_write_en),
    .re_write_addr (re_write_addr),
    .re_write_data (re_write_data),
    .rbg_valid     (rbg_valid),
    .rbg_buffer    (rbg_buffer),
    .rbg_carrier   (rbg_carrier),
    .rbg_index     (rbg_index),
    .rbg_short     (rbg_short),
    .rbg_after_drop(rbg_after_drop),
    .rbg_release   (rbg_release),
    .drop_pulse    (drop_pulse)
  );

  re_buffer u_re_buffer_0 (
    .clk       (core_clk),
    .rst       (core_rst[RESET_MEMORIES]),
    .scan_en   (scan_en),
    .write_en  (re_write_en[0]),
    .write_addr(re_write_addr),
    .write_data(re_write_data),
    .read_en   (re_read_en[0]),
    .read_addr (re_read_addr),
    .read_data (re_data_0)
  );

  re_buffer u_re_buffer_1 (
    .clk       (core_clk),
    .rst       (core_rst[RESET_MEMORIES]),
    .scan_en   (scan_en),
    .write_en  (re_write_en[1]),
    .write_addr(re_write_addr),
    .write_data(re_write_data),
    .read_en   (re_read_en[1]),
    .read_addr (re_read_addr),
    .read_data (re_data_1)
  );

  // Place the matrix banks
  matrix_bank u_bank_r (
    .clk    (core_clk),
    .rst    (core_rst[RESET_MEMORIES]),
    .scan_en(scan_en),
    .ce     (bank_ce[0]),
    .we     (bank_we[0]),
    .addr   (bank_r_addr),
    .wdata  (bank_write_data),
    .rdata  (bank_r_data)
  );

  matrix_bank u_bank_s (
    .clk    (core_clk),
    .rst    (core_rst[RESET_MEMORIES]),
    .scan_en(scan_en),
    .ce     (bank_ce[1]),
    .we     (bank_we[1]),
    .addr   (bank_s_addr),
    .wdata  (bank_write_data),
    .rdata  (bank_s_data)
  );

  matrix_bank u_bank_x (
    .clk    (core_clk),
    .rst    (core_rst[RESET_MEMORIES]),
    .scan_en(scan_en),
    .ce     (bank_ce[2]),
    .we     (bank_we[2]),
    .addr   (bank_x_addr),
    .wdata  (bank_write_data),
    .rdata  (bank_x_data)
  );

  matrix_bank u_bank_t (
    .clk    (core_clk),
    .rst    (core_rst[RESET_MEMORIES]),
    .scan_en(scan_en),
    .ce     (bank_ce[3]),
    .we     (bank_we[3]),
    .addr   (bank_t_addr),
    .wdata  (bank_write_data),
    .rdata  (bank_t_data)
  );

  // Run the schedule
  sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk                 (core_clk),
    .rst                 (core_rst[RESET_SEQUENCER]),
    .scan_en             (scan_en),
    .rbg_valid           (rbg_valid),
    .rbg_buffer          (rbg_buffer),
    .rbg_carrier         (rbg_carrier),
    .rbg_index           (rbg_index),
    .rbg_short           (rbg_short),
    .rbg_after_drop      (rbg_after_drop),
    .rbg_release         (rbg_release),
    .drop_pulse          (drop_pulse),
    .cfg_smooth          (cfg_smooth),
    .cfg_load            (cfg_load),
    .cfg_threshold       (cfg_threshold),
    .cfg_cap             (cfg_cap),
    .cfg_hold            (cfg_hold),
    .status_completed    (status_completed),
    .status_dropped      (status_dropped),
    .status_busy         (status_busy),
    .re_read_en          (re_read_en),
    .re_read_addr        (re_read_addr),
    .bank_ce             (bank_ce),
    .bank_we             (bank_we),
    .bank_r_addr         (bank_r_addr),
    .bank_s_addr         (bank_s_addr),
    .bank_x_addr         (bank_x_addr),
    .bank_t_addr         (bank_t_addr),
    .bank_write_data     (bank_write_data),
    .bank_x_data         (bank_x_data),
    .bank_t_data         (bank_t_data),
    .mac_op_valid        (mac_op_valid),
    .mac_op_first        (mac_op_first),
    .mac_op_last         (mac_op_last),
    .mac_op_product      (mac_op_product),
    .mac_op_shift        (mac_op_shift),
    .mac_op_source       (mac_op_source),
    .mac_op_column       (mac_op_column),
    .mac_op_base         (mac_op_base),
    .mac_row_load        (mac_row_load),
    .mac_row_source      (mac_row_source),
    .mac_row_parity      (mac_row_parity),
    .mac_row_bypass      (mac_row_bypass),
    .post_wide           (post_wide),
    .post_check          (post_check),
    .post_shift          (post_shift),
    .post_threshold      (post_threshold),
    .post_entry_valid    (post_entry_valid),
    .post_entry_first    (post_entry_first),
    .post_entry_data     (post_entry_data),
    .post_entry_enable   (post_entry_enable),
    .post_entry_commit   (post_entry_commit),
    .post_check_done     (post_check_done),
    .post_check_fail     (post_check_fail),
    .post_check_restart  (post_check_restart),
    .smooth_valid        (smooth_valid),
    .smooth_word         (smooth_word),
    .smooth_last         (smooth_last),
    .smooth_first        (smooth_first),
    .smooth_shift        (smooth_shift),
    .smooth_out_valid    (smooth_out_valid),
    .smooth_out_data     (smooth_out_data),
    .smooth_done         (smooth_done),
    .scale_start         (scale_start),
    .scale_load          (scale_load),
    .scale_valid         (scale_valid),
    .scale_row           (scale_row),
    .scale_word          (scale_word),
    .scale_row_last      (scale_row_last),
    .scale_shift         (scale_shift),
    .scale_out_valid     (scale_out_valid),
    .scale_out_data      (scale_out_data),
    .scale_out_enable    (scale_out_enable),
    .scale_out_commit    (scale_out_commit),
    .out_load            (out_load),
    .out_data            (out_data),
    .out_last            (out_last),
    .out_user            (out_user),
    .out_full            (out_full)
  );

  // Multiply and accumulate
  mac_array #(
    .LANES(LANES)
  ) u_mac_array (
    .clk             (core_clk),
    .rst             (core_rst[RESET_MAC]),
    .scan_en         (scan_en),
    .op_valid        (mac_op_valid),
    .op_first        (mac_op_first),
    .op_last         (mac_op_last),
    .op_product      (mac_op_product),
    .op_shift        (mac_op_shift),
    .op_source       (mac_op_source),
    .op_column       (mac_op_column),
    .op_base         (mac_op_base),
    .row_load        (mac_row_load),
    .row_source      (mac_row_source),
    .row_parity      (mac_row_parity),
    .row_bypass      (mac_row_bypass),
    .re_data_0       (re_data_0),
    .re_data_1       (re_data_1),
    .bank_r_data     (bank_r_data),
    .bank_s_data     (bank_s_data),
    .bank_x_data     (bank_x_data),
    .bank_t_data     (bank_t_data),
    .result_valid    (result_valid),
    .result_real     (result_real),
    .result_imag     (result_imag)
  );

  // Round the results and run the check
  matrix_post #(
    .LANES(LANES)
  ) u_matrix_post (
    .clk          (core_clk),
    .rst          (core_rst[RESET_POST]),
    .scan_en      (scan_en),
    .list_wide    (post_wide),
    .list_check   (post_check),
    .list_shift   (post_shift),
    .threshold    (post_threshold),
    .result_valid (result_valid),
    .result_real  (result_real),
    .result_imag  (result_imag),
    .entry_valid  (post_entry_valid),
    .entry_first  (post_entry_first),
    .entry_data   (post_entry_data),
    .entry_enable (post_entry_enable),
    .entry_commit (post_entry_commit),
    .check_done   (post_check_done),
    .check_fail   (post_check_fail),
    .check_restart(post_check_restart)
  );

  // Smooth and scale the covariance
  smoother u_smoother (
    .clk       (core_clk),
    .rst       (core_rst[RESET_SMOOTHER]),
    .scan_en   (scan_en),
    .word_valid(smooth_valid),
    .word_index(smooth_word),
    .word_last (smooth_last),
    .first     (smooth_first),
    .shift     (smooth_shift),
    .r_data    (bank_r_data),
    .s_data    (bank_s_data),
    .out_valid (smooth_out_valid),
    .out_data  (smooth_out_data),
    .done      (smooth_done),
    .trace     (trace)
  );

  scaler u_scaler (
    .clk          (core_clk),
    .rst          (core_rst[RESET_SCALER]),
    .scan_en      (scan_en),
    .start        (scale_start),
    .trace        (trace),
    .load         (scale_load),
    .read_valid   (scale_valid),
    .read_row     (scale_row),
    .read_word    (scale_word),
    .read_row_last(scale_row_last),
    .s_data       (bank_s_data),
    .shift        (scale_shift),
    .out_valid    (scale_out_valid),
    .out_data     (scale_out_data),
    .out_enable   (scale_out_enable),
    .out_commit   (scale_out_commit)
  );

  // Send the whitening rows
  stream_out u_stream_out (
    .clk          (core_clk),
    .rst          (core_rst[RESET_STREAM_OUT]),
    .port_rst     (core_rst[RESET_TVALID]),
    .scan_en      (scan_en),
    .load         (out_load),
    .load_data    (out_data),
    .load_last    (out_last),
    .load_user    (out_user),
    .full         (out_full),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser)
  );

  // Hold the configuration and status
  apb_regs #(
    .LANES(LANES)
  ) u_apb_regs (
    .apb_clk         (apb_pclk),
    .apb_rst         (apb_rst),
    .core_clk        (core_clk),
    .core_rst        (core_rst[RESET_APB]),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .cfg_smooth      (cfg_smooth),
    .cfg_load        (cfg_load),
    .cfg_threshold   (cfg_threshold),
    .cfg_cap         (cfg_cap),
    .cfg_hold        (cfg_hold),
    .status_completed(status_completed),
    .status_dropped  (status_dropped),
    .status_busy     (status_busy)
  );

endmodule
