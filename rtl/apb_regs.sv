// APB registers and clock-domain crossings

module apb_regs #(
  parameter int LANES = 4
) (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [3:0]  cfg_smooth,
  output logic [11:0] cfg_load,
  output logic [15:0] cfg_threshold,
  output logic [3:0]  cfg_cap,
  output logic        cfg_hold,
  input  logic [15:0] status_completed,
  input  logic [7:0]  status_dropped,
  input  logic        status_busy
);

  localparam logic [31:0] IDENTIFIER = 32'h4E49_4345;
  localparam logic [3:0]  SCAN_CHAINS = 4'd9;
  localparam logic [3:0]  SMOOTH_RESET = 4'd2;
  localparam logic [11:0] LOAD_RESET = 12'h200;
  localparam logic [15:0] THRESHOLD_RESET = 16'h0100;
  localparam logic [3:0]  CAP_RESET = 4'd3;

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_SMOOTH = 10'd1;
  localparam logic [9:0] WORD_LOAD = 10'd2;
  localparam logic [9:0] WORD_THRESHOLD = 10'd3;
  localparam logic [9:0] WORD_CAP = 10'd4;
  localparam logic [9:0] WORD_STATUS = 10'd5;
  localparam logic [9:0] WORD_PARAMS = 10'd6;

  // APB domain
  logic        apb_gated_clk;
  logic        ready_response;
  logic        error_response;
  logic [31:0] read_response;
  logic [3:0]  smooth_setting;
  logic [11:0] load_setting;
  logic [15:0] threshold_setting;
  logic [3:0]  cap_setting;
  logic        write_done;
  logic        config_toggle;
  logic        status_request;
  logic        status_ack_seen;
  logic        core_reset_seen;

  logic [9:0]  word;
  logic        config_word;
  logic        status_read;
  logic        access_error;
  logic [31:0] read_value;
  logic        transfer_end;
  logic [3:0]  cap_written;

  // Core domain
  logic        core_gated_clk;
  logic        toggle_sync;
  logic        toggle_last;
  logic        request_sync;
  logic        apb_reset_seen;
  logic [4:0]  hold_count;
  logic        armed;
  logic        captured;
  logic        status_ack;
  logic        config_copy;
  logic [15:0] hold_completed;
  logic [7:0]  hold_dropped;
  logic        hold_busy;

  // Gate the APB clock
  clock_gate u_apb_clock_gate (
    .clk      (apb_clk),
    .enable   (apb_psel | write_done | status_request | apb_rst),
    .scan_en  (scan_en),
    .gated_clk(apb_gated_clk)
  );

  // Synchronize core signals into APB
  bit_synchronizer u_ack_synchronizer (
    .clk(apb_clk),
    .rst(apb_rst),
    .d  (status_ack),
    .q  (status_ack_seen)
  );

  bit_synchronizer u_core_reset_synchronizer (
    .clk(apb_clk),
    .rst(apb_rst),
    .d  (cfg_hold),
    .q  (core_reset_seen)
  );

  // Decode the address
  assign word = apb_paddr[11:2];
  assign config_word = (word == WORD_SMOOTH) | (word == WORD_LOAD) | (word == WORD_THRESHOLD) | (word == WORD_CAP);
  assign status_read = (word == WORD_STATUS) & ~apb_pwrite;

  always_comb begin
    if (apb_pwrite) begin
      access_error = ~config_word;
    end else begin
      access_error = ~config_word & (word != WORD_ID) & (word != WORD_STATUS) & (word != WORD_PARAMS);
    end
  end

  // Select the read value
  always_comb begin
    case (word)
      WORD_ID:        read_value = IDENTIFIER;
      WORD_SMOOTH:    read_value = {28'd0, smooth_setting};
      WORD_LOAD:      read_value = {20'd0, load_setting};
      WORD_THRESHOLD: read_value = {16'd0, threshold_setting};
      WORD_CAP:       read_value = {28'd0, cap_setting};
      WORD_PARAMS:    read_value = {20'd0, SCAN_CHAINS, 4'd0, 4'(LANES)};
      default:        read_value = '0;
    endcase
  end

  // Run the transfer
  // The response is registered one cycle ahead, in the setup phase, so the access phase
  // completes without a wait state and every APB output comes from a flop. A STATUS read
  // holds the response until the core acknowledges or its reset indication is seen.
  assign transfer_end = apb_psel & apb_penable & ready_response;

  always_ff @(posedge apb_gated_clk) begin
    if (apb_rst) begin
      ready_response <= 1'b0;
      error_response <= 1'b0;
      read_response <= '0;
      status_request <= 1'b0;
    end else if (transfer_end) begin
      ready_response <= 1'b0;
      error_response <= 1'b0;
    end else if (apb_psel && !ready_response) begin
      if (!status_read) begin
        ready_response <= 1'b1;
        error_response <= access_error;
        read_response <= read_value;
      end else if (status_request && status_ack_seen) begin
        ready_response <= 1'b1;
        error_response <= 1'b0;
        read_response <= {7'd0, hold_busy, hold_dropped, hold_completed};
        status_request <= 1'b0;
      end else if (core_reset_seen) begin
        ready_response <= 1'b1;
        error_response <= 1'b1;
        read_response <= '0;
        status_request <= 1'b0;
      end else if (!status_ack_seen) begin
        status_request <= 1'b1;
      end
    end
  end

  // Hold APB outputs low in reset
  assign apb_pready = ready_response & ~apb_rst;
  assign apb_pslverr = error_response;
  assign apb_prdata = read_response;

  // Limit the cap
  assign cap_written = (apb_pwdata[3:0] > 4'd8) ? 4'd8 : apb_pwdata[3:0];

  // Write the configuration
  always_ff @(posedge apb_gated_clk) begin
    if (apb_rst) begin
      smooth_setting <= SMOOTH_RESET;
      load_setting <= LOAD_RESET;
      threshold_setting <= THRESHOLD_RESET;
      cap_setting <= CAP_RESET;
      write_done <= 1'b0;
    end else begin
      write_done <= transfer_end & apb_pwrite & config_word;
      if (transfer_end && apb_pwrite) begin
        if (word == WORD_SMOOTH) begin
          smooth_setting <= apb_pwdata[3:0];
        end
        if (word == WORD_LOAD) begin
          load_setting <= apb_pwdata[11:0];
        end
        if (word == WORD_THRESHOLD) begin
          threshold_setting <= apb_pwdata[15:0];
        end
        if (word == WORD_CAP) begin
          cap_setting <= cap_written;
        end
      end
    end
  end

  // Flip the toggle after a write
  // The toggle trails the registers by one APB cycle, so they are stable when the core
  // sees it change.
  always_ff @(posedge apb_gated_clk) begin
    if (apb_rst) begin
      config_toggle <= 1'b0;
    end else if (write_done) begin
      config_toggle <= ~config_toggle;
    end
  end

  // Synchronize APB signals into the core
  bit_synchronizer u_toggle_synchronizer (
    .clk(core_clk),
    .rst(core_rst),
    .d  (config_toggle),
    .q  (toggle_sync)
  );

  bit_synchronizer u_request_synchronizer (
    .clk(core_clk),
    .rst(core_rst),
    .d  (status_request),
    .q  (request_sync)
  );

  bit_synchronizer u_apb_reset_synchronizer (
    .clk(core_clk),
    .rst(core_rst),
    .d  (apb_rst),
    .q  (apb_reset_seen)
  );

  // Gate the core clock
  clock_gate u_core_clock_gate (
    .clk      (core_clk),
    .enable   (core_rst | cfg_hold | apb_reset_seen | (toggle_sync ^ toggle_last) | (request_sync ^ status_ack) | (captured ^ status_ack) | ~armed),
    .scan_en  (scan_en),
    .gated_clk(core_gated_clk)
  );

  // Hold the core after its reset
  // The indication stays high for 32 cycles after the reset, long enough for the APB side
  // to sample it and for a write that met the copy below to send its toggle.
  always_ff @(posedge core_gated_clk) begin
    if (core_rst) begin
      hold_count <= '0;
      cfg_hold <= 1'b1;
    end else begin
      if (hold_count != 5'd31) begin
        hold_count <= hold_count + 5'd1;
      end
      cfg_hold <= (hold_count != 5'd31);
    end
  end

  // Remember the last toggle
  always_ff @(posedge core_gated_clk) begin
    if (core_rst) begin
      toggle_last <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;
    end
  end

  // Copy the configuration
  // The copy after reset waits until count 2, when the synchronizers, reset with the core,
  // pass real values again.
  assign config_copy = (toggle_sync ^ toggle_last) | (hold_count == 5'd2);

  // Load the shadows
  always_ff @(posedge core_gated_clk) begin
    if (core_rst || apb_reset_seen) begin
      cfg_smooth <= SMOOTH_RESET;
      cfg_load <= LOAD_RESET;
      cfg_threshold <= THRESHOLD_RESET;
      cfg_cap <= CAP_RESET;
    end else if (config_copy) begin
      cfg_smooth <= smooth_setting;
      cfg_load <= load_setting;
      cfg_threshold <= threshold_setting;
      cfg_cap <= cap_setting;
    end
  end

  // Answer the status request
  // After a core reset the request is ignored until it has been seen low, so a request
  // raised before the reset never returns counters copied after it.
  always_ff @(posedge core_gated_clk) begin
    if (core_rst) begin
      armed <= 1'b0;
      captured <= 1'b0;
      status_ack <= 1'b0;
    end else if (!request_sync) begin
      armed <= armed | ~cfg_hold;
      captured <= 1'b0;
      status_ack <= 1'b0;
    end else if (armed) begin
      captured <= 1'b1;
      status_ack <= captured;
    end
  end

  // Copy the status into the hold register
  // The hold register has no reset, so a core reset never changes a snapshot that the APB
  // side may be reading.
  always_ff @(posedge core_gated_clk) begin
    if (!core_rst && request_sync && armed && !captured) begin
      hold_completed <= status_completed;
      hold_dropped <= status_dropped;
      hold_busy <= status_busy;
    end
  end

endmodule
