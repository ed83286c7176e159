// Reset synchronizer

module reset_synchronizer #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_mode,
  output logic [COPIES-1:0] rst
);

  logic              sync_first;
  logic [COPIES-1:0] sync_last;

  // Sample the reset pin
  // Both stages lack an asynchronous reset because no ASAP7 scan flop has one, so the
  // domain enters and leaves reset on the second edge after the pin changes.
  always_ff @(posedge clk) begin
    sync_first <= ~reset_n;
  end

  // Copy the second stage
  // Each copy starts its own reset tree near the logic it serves. All copies sample the
  // first stage, so they change on the same edge, and they are marked keep because
  // synthesis would otherwise merge them.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *) always_ff @(posedge clk) begin
      sync_last[c] <= sync_first;
    end
  end

  // Hold reset inactive in test mode
  assign rst = sync_last & {COPIES{~scan_mode}};

endmodule
