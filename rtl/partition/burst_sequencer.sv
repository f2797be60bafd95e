// Round and burst counter that every unit's schedule is decoded from
module burst_sequencer
  import corr_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  output logic [4:0] phase,
  output logic [3:0] burst_slot,
  output logic       round_snapshot,
  output logic       round_setup,
  output logic       round_tag
);

  logic [8:0] tick;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tick <= TICK_RESET;
    end else begin
      tick <= tick + 9'd1;
    end
  end

  assign phase = tick[4:0];
  assign burst_slot = tick[8:5];

  // Round steps of the sample buffer
  assign round_snapshot = (tick == TICK_SNAPSHOT);
  assign round_setup = (tick == TICK_SETUP);
  assign round_tag = (tick == TICK_TAG);

endmodule
