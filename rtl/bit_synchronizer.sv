// Two-flop bit synchronizer

module bit_synchronizer (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic sync_first;
  logic sync_last;

  // Resample the asynchronous level
  always_ff @(posedge clk) begin
    if (rst) begin
      sync_first <= 1'b0;
      sync_last <= 1'b0;
    end else begin
      sync_first <= d;
      sync_last <= sync_first;
    end
  end

  assign q = sync_last;

endmodule
