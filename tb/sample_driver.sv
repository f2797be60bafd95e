// Sample strobes and data per band on core_clk, fed to the reference model as the pin register captures them
module sample_driver (
  input  logic        core_clk,
  output logic [2:0]  smp_valid,
  output logic [23:0] smp_data
);

  import ndola_bench_pkg::*;

  initial begin
    smp_valid = '0;
    smp_data = '0;
  end

  always @(negedge core_clk) begin
    longint edge_next;
    logic [2:0] valid;
    logic [23:0] data;

    edge_next = core_edge + 1;
    valid = '0;

    // Data of a band without a strobe is noise, which the DUT must ignore.
    data = 24'(filler.next());
    for (int b = 0; b < 3; b++) begin
      if (plan_on[b]) begin
        if (plan_next[b] < plan_size[b] && plan_m[b][plan_next[b]] == next_m()) begin
          plan_next[b]++;
          valid[b] = 1;
          data[8 * b +: 8] = band_source[b].next();
        end
        continue;
      end
      if (strobe_on[b] && edge_next >= strobe_next[b]) begin
        strobe_next[b] += longint'(strobe_period[b]);
        if (edge_next == strobe_skip[b]) continue;
        valid[b] = 1;
        data[8 * b +: 8] = band_source[b].next();
      end
    end
    smp_valid = valid;
    smp_data = data;

    if (model_feed && valid != 0 && next_m() >= 0) begin
      model_h.sample(next_m(), valid, data);
      for (int b = 0; b < 3; b++) begin
        if (valid[b] && sample_total[b] < SAMPLE_LOG) begin
          sample_m[b][sample_total[b]] = next_m();
          sample_total[b]++;
        end
      end
    end
  end

endmodule
