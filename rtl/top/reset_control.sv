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
  // A partition clears its outputs four edges after the cycle in which core_reset_n falls: the
  // two stages above, the partition's reset input register, and then the output registers,
  // which take the reset at the next edge. A core reset that the synchronizer captures on one,
  // two or three edges lets the top's logic out of reset before that, while prof_valid and
  // upd_ready still show what the partitions were doing before the reset.
  // partitions_settled is low in the three cycles that follow a cycle in which core_reset_n
  // fell, and the top reads prof_valid and upd_ready as low while it is. From the fourth cycle
  // on, the partitions' outputs are their reset values or come after the reset. During a longer
  // reset the top's logic is in reset anyway, so the release of a long reset is not delayed.
  // The registers carry no reset: after four cycles of a reset their history is known.
  logic [2:0] reset_history;

  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[1:0], core_reset_n};
    partitions_settled <= !((!core_reset_n && reset_history[0]) ||
                            (!reset_history[0] && reset_history[1]) ||
                            (!reset_history[1] && reset_history[2]));
  end

endmodule
