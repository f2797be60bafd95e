// Four-state run of ndola_corr: no control output may be unknown after reset
`timescale 1ns / 1ps

module fourstate_tb;

  localparam int RESET_EDGES = 100;
  localparam int CHECK_FROM = 4;
  localparam int RUN_EDGES = 6000;

  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic [2:0]   smp_valid = '0;
  logic [23:0]  smp_data = '0;
  logic         trk_meas_valid;
  logic         trk_meas_ready = 0;
  logic         trk_meas_last;
  logic [63:0]  trk_meas_data;
  logic         trk_rate_valid = 0;
  logic         trk_rate_ready;
  logic [63:0]  trk_rate_data = '0;
  logic         ring_clk = 0;
  logic         ring_rst_n = 0;
  logic         ring_in_valid = 0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [119:0] scan_out;

  ndola_corr dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .trk_meas_valid (trk_meas_valid),
    .trk_meas_ready (trk_meas_ready),
    .trk_meas_last  (trk_meas_last),
    .trk_meas_data  (trk_meas_data),
    .trk_rate_valid (trk_rate_valid),
    .trk_rate_ready (trk_rate_ready),
    .trk_rate_data  (trk_rate_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Clocks
  always #0.4705 core_clk = !core_clk;
  always #5 ring_clk = !ring_clk;

  // Core edges, counted from the release of both pin resets
  int edge_count = -RESET_EDGES;
  int checked = 0;
  int unknowns = 0;
  int meas_words = 0;
  int rate_words = 0;
  int ring_responses = 0;

  // Check at every core edge
  // Icarus gets $isunknown of a concatenation wrong, so the reductions test for X and Z.
  string first_unknown = "";

  always @(posedge core_clk) begin
    string names;
    edge_count++;
    if (edge_count >= CHECK_FROM) begin
      checked++;
      names = "";
      if (^trk_meas_valid === 1'bx) names = {names, " trk_meas_valid"};
      if (^trk_rate_ready === 1'bx) names = {names, " trk_rate_ready"};
      if (^ring_out_valid === 1'bx) names = {names, " ring_out_valid"};
      if (trk_meas_valid && ^trk_meas_last === 1'bx) names = {names, " trk_meas_last"};
      if (trk_meas_valid && ^trk_meas_data === 1'bx) names = {names, " trk_meas_data"};
      if (ring_out_valid && ^ring_out_data === 1'bx) names = {names, " ring_out_data"};
      if (names != "") begin
        unknowns++;
        if (unknowns <= 5) $display("core edge %0d: unknown%s", edge_count, names);
        if (unknowns == 1) first_unknown = $sformatf("%s at edge %0d", names, edge_count);
      end
      meas_words += (trk_meas_valid === 1'b1 && trk_meas_ready);
      rate_words += (trk_rate_valid && trk_rate_ready === 1'b1);
    end
  end

  always @(posedge ring_clk) begin
    ring_responses += (ring_out_valid === 1'b1 && ring_out_data[15:12] == 4'd5 && ring_out_data[11:10] == 2'd2);
  end

  // Samples: every band every 16 cycles, and ready toggling at the tracking pins
  int unsigned noise = 32'h1234_5678;

  always @(negedge core_clk) begin
    noise = noise * 1103515245 + 12345;
    smp_valid = (edge_count >= 0 && edge_count % 16 == 5) ? 3'b111 : 3'b000;
    smp_data = noise[31:8];
    trk_meas_ready = noise[3] || noise[6];
  end

  // Rate updates for channel 0, each held until accepted
  task automatic send_rate(input logic [7:0] tag);
    @(negedge core_clk);
    trk_rate_valid = 1;
    trk_rate_data = {7'd0, tag, 24'h00_1000, 25'h040_0000};
    do @(posedge core_clk); while (trk_rate_ready !== 1'b1);
    @(negedge core_clk);
    trk_rate_valid = 0;
  endtask

  // Ring packets of five words, then a gap
  task automatic send_ring(input logic [3:0] node, input logic [1:0] op, input logic [9:0] address,
                           input logic [63:0] data);
    logic [15:0] words [5];
    words = '{{node, op, address}, data[15:0], data[31:16], data[47:32], data[63:48]};
    foreach (words[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1;
      ring_in_data = words[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 0;
    repeat (6) @(negedge ring_clk);
  endtask

  // Channel set-up: band 0, epoch length 1, one epoch per integration, code length 1023,
  // then an enable with a code rate of 1/8 chip per sample
  task automatic start_channel(input logic [6:0] channel);
    send_ring(4'd5, 2'd0, {3'd0, channel}, 64'(1023) << 17 | 64'(1) << 8);
    send_ring(4'd5, 2'd0, {3'd0, channel}, {2'd1, 4'd0, 1'b1, 7'd0, 24'h00_1000, 1'b0, 25'h040_0000});
  endtask

  initial begin
    repeat (RESET_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    ring_rst_n = 1;

    // The ring side sees the core logic out of reset a few ring cycles later.
    fork
      begin
        repeat (10) @(negedge ring_clk);
        send_ring(4'd5, 2'd0, 10'h100, 64'h0001_0000_0000_0001);
        send_ring(4'd5, 2'd0, 10'h102, 64'h0000_0000_0000_0140);
        send_ring(4'd3, 2'd0, 10'h010, 64'hDEAD_BEEF_0123_4567);
        for (int p = 0; p < 8; p += 3) start_channel(7'(16 * p));
        send_ring(4'd5, 2'd1, 10'h104, '0);
      end
      begin
        repeat (1500) @(posedge core_clk);
        for (int tag = 2; tag < 6; tag++) send_rate(8'(tag));
      end
    join

    wait (edge_count == RUN_EDGES);
    if (unknowns == 0 && meas_words > 0 && rate_words > 0 && ring_responses > 0)
      $display("fourstate PASS: no unknown control output on %0d core edges after reset (%0d record words, %0d rate words, %0d ring packets answered ok)",
               checked, meas_words, rate_words, ring_responses);
    else if (unknowns == 0)
      $display("fourstate FAIL: the run carried too little traffic (%0d record words, %0d rate words, %0d ring packets answered ok)",
               meas_words, rate_words, ring_responses);
    else
      $display("fourstate FAIL: %0d of %0d core edges after reset with an unknown output, first%s",
               unknowns, checked, first_unknown);
    $finish;
  end

endmodule
