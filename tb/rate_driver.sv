// trk_rate sender: words from a queue, held until accepted, with optional pauses between words
module rate_driver (
  input  logic        core_clk,
  output logic        trk_rate_valid,
  input  logic        trk_rate_ready,
  output logic [63:0] trk_rate_data
);

  import ndola_bench_pkg::*;

  bit taken = 0;

  initial begin
    trk_rate_valid = 0;
    trk_rate_data = '0;
  end

  // The valid driven here meets the ready seen here at the next rising edge.
  always @(negedge core_clk) begin
    if (core_edge >= 3 && $isunknown(trk_rate_ready))
      fail("trk_rate_ready is unknown after reset");
    if (trk_rate_ready === 1'b1 && core_in_reset(core_edge) && core_in_reset(core_edge + 1))
      fail($sformatf("trk_rate_ready is high at edge %0d while the core logic is in reset", core_edge));

    if (taken) begin
      rate_entry_t accepted;
      accepted = rate_queue.pop_front();
      accepted.accept_edge = core_edge;
      rate_accepted.push_back(accepted);
      trk_rate_valid = 0;
      taken = 0;
    end

    // A word once offered stays until it is taken.
    if (!trk_rate_valid && rate_queue.size() > 0 && core_edge + 1 >= rate_queue[0].start_edge) begin
      if (rate_pause_percent == 0 || rate_random.below(100) >= rate_pause_percent) begin
        trk_rate_valid = 1;
        trk_rate_data = rate_queue[0].word;
      end
    end
    if (!trk_rate_valid) trk_rate_data = 64'(rate_random.next()) << 7;
    taken = trk_rate_valid && trk_rate_ready === 1'b1;
  end

endmodule
