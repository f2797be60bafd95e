// Complex correlator taps and the dump register.
// Each tap adds the wiped-off sample, negated where its code chip is one, into a 12-bit
// accumulator every cycle, and restarts from zero on the first sample of a burst. At the dump
// edge the accumulators move into the dump register, which holds them for the coherent lanes
// while the taps run the next burst.
module tap_array
  import corr_pkg::*;
#(
  parameter int TAPS = TAP_COUNT
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [3:0][6:0]       wiped_i,
  input  logic [3:0][6:0]       wiped_q,
  input  logic [TAPS-1:0]       chips,
  input  logic                  sample_first,
  input  logic                  dump_enable,
  output logic [TAPS-1:0][11:0] dump_i,
  output logic [TAPS-1:0][11:0] dump_q
);

  localparam int GROUP = TAPS / 4;

  // Burst restart, one copy per group of taps beside the wiped-off sample copies
  (* keep *) logic [3:0] restart;

  (* keep *)
  always_ff @(posedge clk) begin
    restart <= {4{sample_first}};
  end

  // Accumulators
  logic [TAPS-1:0][11:0] accumulator_i;
  logic [TAPS-1:0][11:0] accumulator_q;

  for (genvar k = 0; k < TAPS; k++) begin : taps
    localparam int G = k / GROUP;

    logic [11:0] term_i;
    logic [11:0] term_q;
    logic [11:0] base_i;
    logic [11:0] base_q;

    assign term_i = chips[k] ? -12'($signed(wiped_i[G])) : 12'($signed(wiped_i[G]));
    assign term_q = chips[k] ? -12'($signed(wiped_q[G])) : 12'($signed(wiped_q[G]));
    assign base_i = restart[G] ? 12'd0 : accumulator_i[k];
    assign base_q = restart[G] ? 12'd0 : accumulator_q[k];

    always_ff @(posedge clk) begin
      accumulator_i[k] <= base_i + term_i;
      accumulator_q[k] <= base_q + term_q;
    end
  end

  // Dump register
  logic dump_clock;

  clock_gate dump_gate (
    .clk         (clk),
    .enable      (dump_enable),
    .test_enable (scan_en),
    .gated_clk   (dump_clock)
  );

  for (genvar k = 0; k < TAPS; k++) begin : dumps
    always_ff @(posedge dump_clock) begin
      dump_i[k] <= accumulator_i[k];
      dump_q[k] <= accumulator_q[k];
    end
  end

endmodule
