// SRAM wrapper, 64 x 256

module sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic [255:0] macro_rdata;

  // Place the macro
  fakeram7_64x256 u_macro (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (macro_rdata)
  );

  // Register read data beside the macro
  // The macro output is characterized at the typical corner only, so no logic follows it
  // before this register.
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
