// Pin reset synchronizers, the core reset's equal-depth pipeline to the partitions, and the
// signal that tells the top when the partitions' outputs follow the latest core reset
module reset_control (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       core_reset_n,
  output logic [7:0] partition_reset_n,
  output logic       partitions_settled,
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

  // Partition outputs after a core reset
  // A partition's reset input register holds core_reset_n from three edges before (the two
  // stages above and its own), and its output registers take that reset at the next edge. So
  // the prof_valid and upd_ready that the top reads at an edge follow the latest core reset
  // once core_reset_n has been high at the three edges before it. partitions_settled is high
  // at an edge only then, and the top reads the two outputs as low while it is low: at edges
  // m = 0 to 2 after every core reset, whatever its width. The rule needs no fall of
  // core_reset_n and reads no stage's power-up value: a reset at power-up reaches the
  // partitions three edges after the top just as one in traffic does, since each stage that it
  // passes is written from the one before at every edge.
  // After a reset of four edges or more the two outputs are low at m = 0 to 2 anyway (their
  // reset value, then the slot state memory's 32 cycles of initialization), so a long reset
  // behaves as before. The registers carry no reset: they hold the reset level itself.
  logic [1:0] reset_history;

  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[0], core_reset_n};
    partitions_settled <= core_reset_n && reset_history[0] && reset_history[1];
  end

endmodule
