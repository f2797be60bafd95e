// Latency run of ndola_corr: one strobe per band, and one running slot in every partition
`timescale 1ns / 1ps

module latency_tb;

  localparam int RESET_EDGES = 100;
  localparam int RUN_EDGES = 2800;

  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic [2:0]   smp_valid = '0;
  logic [23:0]  smp_data = '0;
  logic         trk_meas_valid;
  logic         trk_meas_last;
  logic [63:0]  trk_meas_data;
  logic         trk_rate_ready;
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
    .trk_meas_ready (1'b1),
    .trk_meas_last  (trk_meas_last),
    .trk_meas_data  (trk_meas_data),
    .trk_rate_valid (1'b0),
    .trk_rate_ready (trk_rate_ready),
    .trk_rate_data  ('0),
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

  always #0.4705 core_clk = !core_clk;
  always #5 ring_clk = !ring_clk;

  // Core edges from the release of the pin resets, and the edge at which the pin register
  // captures each band's strobe
  int edge_count = -RESET_EDGES;
  int strobe_edge [3] = '{0, 0, 0};
  int ring_ok = 0;

  always @(posedge core_clk) edge_count++;

  always @(posedge ring_clk) begin
    ring_ok += (ring_out_valid === 1'b1 && ring_out_data[15:10] == {4'd5, 2'd2});
  end

  // Probes, one per partition, written for the netlist or RTL at hand
  `include "probes.svh"

  task automatic strobe(input int band);
    @(negedge core_clk);
    smp_valid[band] = 1;
    smp_data[8 * band +: 8] = 8'h5A;
    strobe_edge[band] = edge_count + 1;
    @(negedge core_clk);
    smp_valid = '0;
    smp_data = '0;
  endtask

  task automatic send_ring(input logic [9:0] address, input logic [63:0] data);
    logic [15:0] words [5];
    words = '{{4'd5, 2'd0, address}, data[15:0], data[31:16], data[47:32], data[63:48]};
    foreach (words[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1;
      ring_in_data = words[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 0;
    repeat (6) @(negedge ring_clk);
  endtask

  initial begin
    repeat (RESET_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    ring_rst_n = 1;

    fork
      begin
        repeat (40) @(posedge core_clk);
        for (int band = 0; band < 3; band++) begin
          strobe(band);
          repeat (5) @(posedge core_clk);
        end
      end
      // Slot 0 of every partition, enabled at a code rate of 1/8 chip per sample
      begin
        repeat (10) @(negedge ring_clk);
        for (int p = 0; p < 8; p++)
          send_ring(10'(16 * p), {2'd1, 4'd0, 1'b1, 7'd0, 24'h00_1000, 1'b0, 25'h040_0000});
      end
    join

    wait (edge_count == RUN_EDGES);
    $display("ring writes answered ok %0d", ring_ok);
    $finish;
  end

endmodule
