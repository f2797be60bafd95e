// Reset synchronizer for an active-low pin reset
module reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic sync_reset_n
);

  logic first_stage;
  logic second_stage;

  // No ASAP7 scan flop has an asynchronous reset, so the raw level is sampled like
  // data and both assertion and release reach the output two edges later.
  always_ff @(posedge clk) begin
    first_stage <= async_reset_n;
    second_stage <= first_stage;
  end

  assign sync_reset_n = second_stage;

endmodule
