// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int SHIFTS = 256
);
  localparam int CHAINS = 9;

  logic              core_clk = 1'b1;
  logic              apb_pclk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               s_axis_tready;
  wire               m_axis_tvalid;
  wire  [255:0]      m_axis_tdata;
  wire               m_axis_tlast;
  wire  [19:0]       m_axis_tuser;
  wire  [31:0]       apb_prdata;
  wire               apb_pready;
  wire               apb_pslverr;

  logic [CHAINS-1:0] pattern [SHIFTS];
  string             pattern_file;
  string             trace_file;
  integer            trace;

  // Hold the functional inputs low and the resets released
  nice dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (1'b1),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata (256'b0),
    .s_axis_tlast (1'b0),
    .s_axis_tuser (8'b0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'b0),
    .apb_pwdata   (32'b0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run both clocks at 100 MHz
  // They start high, so the first edge is a falling one and no flop is clocked
  // before the first pattern bit is driven.
  always #5 core_clk = ~core_clk;
  always #5 apb_pclk = ~apb_pclk;

  // Shift the pattern in and record scan_out
  // Each falling edge records scan_out first and then drives the next bit,
  // so sample m + L holds the bit driven at sample m through a chain of L flops.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $display("scan shift: FAIL missing +pattern or +trace");
      $fatal(1);
    end
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("scan shift: FAIL cannot open %s", trace_file);
      $fatal(1);
    end
    $display("scan shift: %0d shifts, scan_en and scan_mode high", SHIFTS);
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge core_clk);
      $fwrite(trace, "%b\n", scan_out);
      scan_in = pattern[shift];
      if (shift % 128 == 0) begin
        $display("scan shift: shift %0d of %0d at %0d ns", shift, SHIFTS, $time);
        $fflush();
      end
    end
    @(negedge core_clk);
    $fwrite(trace, "%b\n", scan_out);
    $fclose(trace);
    $display("scan shift: simulation done at %0d ns", $time);
    $finish;
  end
endmodule
