// Ndola-CORR top: eight correlator partitions and the spine logic that serves them
module ndola_corr
  import ndola_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [2:0]   smp_valid,
  input  logic [23:0]  smp_data,
  output logic         trk_meas_valid,
  input  logic         trk_meas_ready,
  output logic         trk_meas_last,
  output logic [63:0]  trk_meas_data,
  input  logic         trk_rate_valid,
  output logic         trk_rate_ready,
  input  logic [63:0]  trk_rate_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [119:0] scan_in,
  output logic [119:0] scan_out
);

  // Resets
  logic       core_reset_n;
  logic       ring_reset_n;
  logic [7:0] partition_reset_n;
  logic       partitions_settled;

  reset_control resets (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .core_reset_n       (core_reset_n),
    .partition_reset_n  (partition_reset_n),
    .partitions_settled (partitions_settled),
    .ring_reset_n       (ring_reset_n)
  );

  // Sample broadcast
  logic [7:0][2:0]  partition_smp_valid;
  logic [7:0][23:0] partition_smp_data;

  sample_broadcast samples (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .partition_valid (partition_smp_valid),
    .partition_data  (partition_smp_data)
  );

  // Partitions
  // Chain c of partition p is top chain 12p + c, wired straight through.
  logic [7:0]       prof_valid;
  logic [7:0]       prof_ready;
  logic [7:0]       prof_last;
  logic [7:0][63:0] prof_data;
  logic [7:0]       upd_valid;
  logic [7:0]       upd_ready;
  logic [7:0][63:0] upd_data;

  for (genvar p = 0; p < PARTITIONS; p++) begin : partitions
    corr_partition partition (
      .core_clk   (core_clk),
      .core_rst_n (partition_reset_n[p]),
      .smp_valid  (partition_smp_valid[p]),
      .smp_data   (partition_smp_data[p]),
      .prof_valid (prof_valid[p]),
      .prof_ready (prof_ready[p]),
      .prof_last  (prof_last[p]),
      .prof_data  (prof_data[p]),
      .upd_valid  (upd_valid[p]),
      .upd_ready  (upd_ready[p]),
      .upd_data   (upd_data[p]),
      .scan_en    (scan_en),
      .scan_in    (scan_in[12 * p +: 12]),
      .scan_out   (scan_out[12 * p +: 12])
    );
  end

  // The partitions' two outputs that the top acts on, read as low until they follow the latest
  // core reset (reset_control): at edges m = 0 to 2 after every core reset. prof_last and
  // prof_data count only with prof_valid. Hiding them loses no transfer: prof_ready and every
  // link slice's upd_valid are low in those cycles, since the collector grants only on a
  // request, and a word reaches a slice at the earliest three edges after the top's logic leaves
  // reset (source register, issue register, slice).
  logic [7:0] prof_valid_settled;
  logic [7:0] upd_ready_settled;

  assign prof_valid_settled = prof_valid & {8{partitions_settled}};
  assign upd_ready_settled = upd_ready & {8{partitions_settled}};

  // The top's own chains, 23 on core_clk from chain 96 and one on ring_clk, stay open
  // until stitching.
  assign scan_out[119:96] = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [23:0] top_scan_in;
  // verilator lint_on UNUSEDSIGNAL

  assign top_scan_in = scan_in[119:96];

  // Registers written over the ring
  logic [CHANNELS-1:0] profile_export;
  logic [7:0]          threshold_fraction;
  logic [2:0]          discriminator_spacing;
  logic [47:0]         correction_scales;
  logic                corrections_enabled;

  // Profile collection
  logic             reply_valid;
  logic             reply_accepted;
  logic [7:0]       reply_drops;
  logic             profile_valid;
  profile_context_t profile_context;
  logic [31:0]      profile_maximum;
  logic [3:0]       read_word;
  logic [63:0]      read_data;
  logic             profile_release;

  profile_collector collector (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .scan_en         (scan_en),
    .prof_valid      (prof_valid_settled),
    .prof_ready      (prof_ready),
    .prof_last       (prof_last),
    .prof_data       (prof_data),
    .profile_export  (profile_export),
    .reply_valid     (reply_valid),
    .reply_accepted  (reply_accepted),
    .reply_drops     (reply_drops),
    .profile_valid   (profile_valid),
    .profile_context (profile_context),
    .profile_maximum (profile_maximum),
    .read_word       (read_word),
    .read_data       (read_data),
    .profile_release (profile_release)
  );

  // Detection, discrimination and correction
  logic            stream_valid;
  logic            stream_first;
  logic            stream_exported;
  logic [4:0]      stream_index;
  logic [63:0]     stream_data;
  logic            detection_valid;
  logic            detection_ready;
  detection_t      detection;
  logic            discrimination_valid;
  logic            discrimination_ready;
  discrimination_t discrimination;

  first_path_detector detector (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .scan_en               (scan_en),
    .threshold_fraction    (threshold_fraction),
    .discriminator_spacing (discriminator_spacing),
    .profile_valid         (profile_valid),
    .profile_context       (profile_context),
    .profile_maximum       (profile_maximum),
    .read_word             (read_word),
    .read_data             (read_data),
    .profile_release       (profile_release),
    .stream_valid          (stream_valid),
    .stream_first          (stream_first),
    .stream_exported       (stream_exported),
    .stream_index          (stream_index),
    .stream_data           (stream_data),
    .detection_valid       (detection_valid),
    .detection_ready       (detection_ready),
    .detection             (detection)
  );

  el_discriminator discriminator (
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .detection_valid      (detection_valid),
    .detection_ready      (detection_ready),
    .detection            (detection),
    .discrimination_valid (discrimination_valid),
    .discrimination_ready (discrimination_ready),
    .discrimination       (discrimination)
  );

  logic                  band_write;
  logic [1:0]            band_value;
  logic                  enable_passed;
  logic [6:0]            passed_channel;
  logic                  correction_valid;
  logic                  correction_ready;
  logic [63:0]           correction_word;
  logic [2:0]            correction_partition;
  logic                  finish_valid;
  logic                  finish_exported;
  logic [63:0]           finish_word;

  code_correction correction (
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .discrimination_valid (discrimination_valid),
    .discrimination_ready (discrimination_ready),
    .discrimination       (discrimination),
    .band_write           (band_write),
    .band_channel         (passed_channel),
    .band_value           (band_value),
    .correction_scales    (correction_scales),
    .corrections_enabled  (corrections_enabled),
    .correction_valid     (correction_valid),
    .correction_ready     (correction_ready),
    .correction_word      (correction_word),
    .correction_partition (correction_partition),
    .finish_valid         (finish_valid),
    .finish_exported      (finish_exported),
    .finish_word          (finish_word)
  );

  // Tracking interface
  logic        rate_valid;
  logic        rate_ready;
  logic [63:0] rate_word;
  logic [2:0]  rate_partition;
  logic [15:0] dropped_count;

  tracking_interface tracking (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .scan_en         (scan_en),
    .stream_valid    (stream_valid),
    .stream_first    (stream_first),
    .stream_exported (stream_exported),
    .stream_index    (stream_index),
    .stream_data     (stream_data),
    .reply_valid     (reply_valid),
    .reply_accepted  (reply_accepted),
    .reply_drops     (reply_drops),
    .finish_valid    (finish_valid),
    .finish_exported (finish_exported),
    .finish_word     (finish_word),
    .rate_valid      (rate_valid),
    .rate_ready      (rate_ready),
    .rate_word       (rate_word),
    .rate_partition  (rate_partition),
    .enable_passed   (enable_passed),
    .enable_channel  (passed_channel),
    .dropped_count   (dropped_count),
    .trk_meas_valid  (trk_meas_valid),
    .trk_meas_ready  (trk_meas_ready),
    .trk_meas_last   (trk_meas_last),
    .trk_meas_data   (trk_meas_data),
    .trk_rate_valid  (trk_rate_valid),
    .trk_rate_ready  (trk_rate_ready),
    .trk_rate_data   (trk_rate_data)
  );

  // Configuration ring
  logic        update_valid;
  logic        update_ready;
  logic [63:0] update_word;
  logic [2:0]  update_partition;
  logic [15:0] refused_count;

  ring_node ring (
    .ring_clk              (ring_clk),
    .ring_reset_n          (ring_reset_n),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .update_valid          (update_valid),
    .update_ready          (update_ready),
    .update_word           (update_word),
    .update_partition      (update_partition),
    .dropped_count         (dropped_count),
    .refused_count         (refused_count),
    .profile_export        (profile_export),
    .threshold_fraction    (threshold_fraction),
    .discriminator_spacing (discriminator_spacing),
    .correction_scales     (correction_scales),
    .corrections_enabled   (corrections_enabled)
  );

  // Update dispatch
  update_dispatch dispatch (
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .ring_valid           (update_valid),
    .ring_ready           (update_ready),
    .ring_word            (update_word),
    .ring_partition       (update_partition),
    .correction_valid     (correction_valid),
    .correction_ready     (correction_ready),
    .correction_word      (correction_word),
    .correction_partition (correction_partition),
    .rate_valid           (rate_valid),
    .rate_ready           (rate_ready),
    .rate_word            (rate_word),
    .rate_partition       (rate_partition),
    .upd_valid            (upd_valid),
    .upd_ready            (upd_ready_settled),
    .upd_data             (upd_data),
    .band_write           (band_write),
    .band_value           (band_value),
    .enable_passed        (enable_passed),
    .passed_channel       (passed_channel),
    .refused_count        (refused_count)
  );

endmodule
