// Matrix bank

module matrix_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic ce_delayed;
  logic bank_clk;

  // Delay the chip enable
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_delayed <= 1'b0;
    end else begin
      ce_delayed <= ce;
    end
  end

  // Gate the bank clock
  // The gate stays open for the cycle after an access, so the read register beside the
  // macro captures the data.
  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (ce | ce_delayed | rst),
    .scan_en  (scan_en),
    .gated_clk(bank_clk)
  );

  // Place the memory
  sram_64x256 u_sram (
    .clk  (bank_clk),
    .ce   (ce),
    .we   (we),
    .addr (addr),
    .wdata(wdata),
    .rdata(rdata)
  );

endmodule
