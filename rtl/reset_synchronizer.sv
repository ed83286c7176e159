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
  logic              sync_last;
  logic [COPIES-1:0] copy;

  // Sample the reset pin
  // No stage has an asynchronous reset because no ASAP7 scan flop has one, so the
  // reset takes effect on a clock edge like its release.
  always_ff @(posedge clk) begin
    sync_first <= ~reset_n;
    sync_last <= sync_first;
  end

  // Fan out the synchronized reset
  // With several copies, each copy is a flop that samples the settled second stage and
  // starts its own reset tree near the logic it serves, so every copy changes on the
  // same edge. The copies are marked keep because synthesis would otherwise merge them.
  if (COPIES == 1) begin : g_single
    assign copy = sync_last;
  end else begin : g_copies
    for (genvar c = 0; c < COPIES; c++) begin : g_copy
      (* keep *) always_ff @(posedge clk) begin
        copy[c] <= sync_last;
      end
    end
  end

  // Hold reset inactive in test mode
  assign rst = copy & {COPIES{~scan_mode}};

endmodule
