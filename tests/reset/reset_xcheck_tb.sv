// Four-state reset check

`timescale 1ns/1ps

module reset_xcheck_tb;
  logic         core_clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic [19:0]  m_axis_tuser;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [8:0]   scan_out;
  integer       unknown = 0;

  nice dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata ('0),
    .s_axis_tlast (1'b0),
    .s_axis_tuser ('0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    ('0),
    .apb_pwdata   ('0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  always #0.5 core_clk = ~core_clk;
  always #5 apb_pclk = ~apb_pclk;

  // Check the control outputs on every core edge after reset
  task automatic check_outputs(input string phase);
    if ((^{s_axis_tready, m_axis_tvalid, apb_pready, apb_pslverr, scan_out}) === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 5) begin
        $display("unknown control output %s at %0t ns: tready %b tvalid %b pready %b pslverr %b scan_out %b",
                 phase, $time, s_axis_tready, m_axis_tvalid, apb_pready, apb_pslverr, scan_out);
      end
    end
  endtask

  initial begin
    $display("reset check: both resets asserted from power-up");
    repeat (40) @(posedge apb_pclk);
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    $display("reset check: resets released at %0t ns", $time);
    repeat (4) @(posedge apb_pclk);
    repeat (2000) begin
      @(posedge core_clk);
      check_outputs("after reset");
    end
    $display("reset check: idle core reset pulse");
    core_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (200) begin
      @(posedge core_clk);
      check_outputs("after a second reset");
    end
    if (unknown == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d cycles with an unknown control output", unknown);
    end
    $finish;
  end
endmodule
