// Whitening stream output stage

module stream_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,
  input  logic         load,
  input  logic [255:0] load_data,
  input  logic         load_last,
  input  logic [19:0]  load_user,
  output logic         full,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [19:0]  m_axis_tuser
);

  logic unit_clk;
  logic beat_held;

  // Gate the unit clock
  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (load | beat_held | rst),
    .scan_en  (scan_en),
    .gated_clk(unit_clk)
  );

  // Track the held beat
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      beat_held <= 1'b0;
    end else if (load) begin
      beat_held <= 1'b1;
    end else if (m_axis_tready) begin
      beat_held <= 1'b0;
    end
  end

  // Capture the beat
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
    end else if (load) begin
      m_axis_tlast <= load_last;
      m_axis_tuser <= load_user;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (load) begin
      m_axis_tdata <= load_data;
    end
  end

  // Withdraw the beat in reset
  // Masking with the synchronized reset drops valid on the same edge that asserts the
  // reset, one edge ahead of the flop reset. The mask takes a reset copy of its own.
  assign m_axis_tvalid = beat_held & ~port_rst;

  // Report a held beat
  // Full leaves out the reset mask, so the load ahead of the 256 data flops waits on no
  // reset net. A load made while reset is asserted is cleared by the flop reset.
  assign full = beat_held;

endmodule
