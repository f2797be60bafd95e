// Flops and clock gates of ASAP7 for zero-delay simulation of netlists
//
// The kit's own models update QN in the active region, so in a zero-delay run a flop whose
// clock passes more buffers than its neighbour's can capture the neighbour's new value.
// These models update with nonblocking assignments, after every clock edge has settled, and
// simulate a partition about four times faster.

`define SCAN_FLOP(NAME, EDGE) \
  module NAME (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
    always_ff @(EDGE CLK) QN <= !(SE ? SI : D); \
  endmodule

`define DATA_FLOP(NAME, EDGE) \
  module NAME (output logic QN, input logic D, input logic CLK); \
    always_ff @(EDGE CLK) QN <= !D; \
  endmodule

`define CLOCK_GATE(NAME) \
  module NAME (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
    logic enable_latched; \
    always_latch if (!CLK) enable_latched = ENA | SE; \
    assign GCLK = CLK & enable_latched; \
  endmodule

// Scan flops, rising and falling edge
`SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// Flops before scan replacement, in synthesized netlists
`DATA_FLOP(DFFHQNx1_ASAP7_75t_R, posedge)
`DATA_FLOP(DFFHQNx2_ASAP7_75t_R, posedge)
`DATA_FLOP(DFFHQNx3_ASAP7_75t_R, posedge)
`DATA_FLOP(DFFLQNx1_ASAP7_75t_R, negedge)
`DATA_FLOP(DFFLQNx2_ASAP7_75t_R, negedge)
`DATA_FLOP(DFFLQNx3_ASAP7_75t_R, negedge)

// Clock gates
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
