// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic rst
);

  logic sync_first;
  logic sync_last;

  // Sample the reset pin twice
  // Both stages lack an asynchronous reset because no ASAP7 scan flop has one, so the
  // domain enters and leaves reset on the second edge after the pin changes.
  always_ff @(posedge clk) begin
    sync_first <= ~reset_n;
    sync_last <= sync_first;
  end

  // Hold reset inactive in test mode
  assign rst = sync_last & ~scan_mode;

endmodule
