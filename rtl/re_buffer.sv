// Resource-element buffer

module re_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         write_en,
  input  logic [5:0]   write_addr,
  input  logic [255:0] write_data,
  input  logic         read_en,
  input  logic [5:0]   read_addr,
  output logic [255:0] read_data
);

  logic ce;
  logic ce_delayed;
  logic buffer_clk;
  logic [5:0] addr;

  // Merge the two ports
  // Writes come from stream_in and reads from the sequencer, and the two never own the
  // buffer at the same time, so the write port wins without arbitration.
  assign ce = write_en | read_en;
  assign addr = write_en ? write_addr : read_addr;

  // Delay the chip enable
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_delayed <= 1'b0;
    end else begin
      ce_delayed <= ce;
    end
  end

  // Gate the buffer clock
  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (ce | ce_delayed | rst),
    .scan_en  (scan_en),
    .gated_clk(buffer_clk)
  );

  // Place the memory
  sram_64x256 u_sram (
    .clk  (buffer_clk),
    .ce   (ce),
    .we   (write_en),
    .addr (addr),
    .wdata(write_data),
    .rdata(read_data)
  );

endmodule
