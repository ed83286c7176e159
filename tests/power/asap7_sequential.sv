// Zero-delay ASAP7 sequential cells

// The kit's sequential primitive tables update like blocking assignments in Verilator, so data races
// through a chain of flops in one edge. These cells keep the kit's RVT names and pins and update with
// nonblocking assignments. The power script makes the _L and _SL copies at run time.

`define ASAP7_FLOP_QN(cell, edge_kind) \
  module cell (output logic QN, input logic D, input logic CLK); \
    always @(edge_kind CLK) QN <= ~D; \
  endmodule

`define ASAP7_FLOP_Q(cell, edge_kind) \
  module cell (output logic Q, input logic D, input logic CLK); \
    always @(edge_kind CLK) Q <= D; \
  endmodule

`define ASAP7_SCAN_FLOP(cell, edge_kind) \
  module cell (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
    always @(edge_kind CLK) QN <= ~(SE ? SI : D); \
  endmodule

`define ASAP7_LATCH(cell, level) \
  module cell (output logic Q, input logic D, input logic CLK); \
    always_latch if (CLK == level) Q <= D; \
  endmodule

`define ASAP7_CLOCK_GATE(cell) \
  module cell (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
    logic enable; \
    always_latch if (!CLK) enable <= ENA | SE; \
    assign GCLK = CLK & enable; \
  endmodule

// Flops
`ASAP7_FLOP_QN(DFFHQNx1_ASAP7_75t_R, posedge)
`ASAP7_FLOP_QN(DFFHQNx2_ASAP7_75t_R, posedge)
`ASAP7_FLOP_QN(DFFHQNx3_ASAP7_75t_R, posedge)
`ASAP7_FLOP_Q(DFFHQx4_ASAP7_75t_R, posedge)
`ASAP7_FLOP_QN(DFFLQNx1_ASAP7_75t_R, negedge)
`ASAP7_FLOP_QN(DFFLQNx2_ASAP7_75t_R, negedge)
`ASAP7_FLOP_QN(DFFLQNx3_ASAP7_75t_R, negedge)
`ASAP7_FLOP_Q(DFFLQx4_ASAP7_75t_R, negedge)

// Scan flops
`ASAP7_SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`ASAP7_SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`ASAP7_SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`ASAP7_SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`ASAP7_SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`ASAP7_SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`ASAP7_SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`ASAP7_SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// Latches
`ASAP7_LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`ASAP7_LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`ASAP7_LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`ASAP7_LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`ASAP7_LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`ASAP7_LATCH(DLLx3_ASAP7_75t_R, 1'b0)

// Clock gates
`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
