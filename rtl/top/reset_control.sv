// Pin reset synchronizers and the core reset's equal-depth pipeline to the partitions
module reset_control (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       core_reset_n,
  output logic [7:0] partition_reset_n,
  output logic       ring_reset_n
);

  reset_sync core_sync (
    .clk           (core_clk),
    .async_reset_n (core_rst_n),
    .sync_reset_n  (core_reset_n)
  );

  reset_sync ring_sync (
    .clk           (ring_clk),
    .async_reset_n (ring_rst_n),
    .sync_reset_n  (ring_reset_n)
  );

  // Partition reset pipeline
  // Two stages carry the reset level itself, so they have no reset of their own. Every
  // partition sees the same depth and leaves reset two edges after the top logic. The
  // second stage has one copy per partition, kept apart by the keep attribute.
  logic spine_reset_n;

  always_ff @(posedge core_clk) begin
    spine_reset_n <= core_reset_n;
  end

  for (genvar p = 0; p < 8; p++) begin : partitions
    logic reset_copy_n;

    (* keep *)
    always_ff @(posedge core_clk) begin
      reset_copy_n <= spine_reset_n;
    end

    assign partition_reset_n[p] = reset_copy_n;
  end

endmodule
