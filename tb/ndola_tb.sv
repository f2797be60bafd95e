// Self-checking top-level testbench of ndola_corr against the reference model
`timescale 1ns / 1ps

module ndola_tb;

  import ndola_model_pkg::ndola_model;
  import ndola_bench_pkg::*;

  // The reference model runs a round behind the DUT, so that a slot event issued during round q for
  // round q, or q + 1, still reaches it in time.
  localparam int LAG = 1;

  // An update accepted this many cycles after a slot's burst start, or later, lands after the slot's
  // prefetch for that round.
  localparam int PREFETCH_MARGIN = 32;
  localparam longint FAR = 64'h3FFF_FFFF_FFFF_FFFF;

  // Pins

  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic [2:0]   smp_valid;
  logic [23:0]  smp_data;
  logic         trk_meas_valid;
  logic         trk_meas_ready;
  logic         trk_meas_last;
  logic [63:0]  trk_meas_data;
  logic         trk_rate_valid;
  logic         trk_rate_ready;
  logic [63:0]  trk_rate_data;
  logic         ring_clk = 0;
  logic         ring_rst_n = 0;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en = 0;
  logic [119:0] scan_in = '0;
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  sample_driver samples (
    .core_clk  (core_clk),
    .smp_valid (smp_valid),
    .smp_data  (smp_data)
  );

  rate_driver rates (
    .core_clk       (core_clk),
    .trk_rate_valid (trk_rate_valid),
    .trk_rate_ready (trk_rate_ready),
    .trk_rate_data  (trk_rate_data)
  );

  meas_monitor meas (
    .core_clk       (core_clk),
    .trk_meas_valid (trk_meas_valid),
    .trk_meas_ready (trk_meas_ready),
    .trk_meas_last  (trk_meas_last),
    .trk_meas_data  (trk_meas_data)
  );

  ring_agent ring (
    .ring_clk       (ring_clk),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Clocks

  real period_ns = 0.941;
  real core_high_ns;
  real core_low_ns;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    period_ps = int'(period_ns * 1000.0 + 0.5);
    core_high_ns = real'(period_ps / 2) / 1000.0;
    core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(core_low_ns) core_clk = 1;
      #(core_high_ns) core_clk = 0;
    end
  end

  initial begin
    #2.3;
    forever #5 ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) core_edge++;

  // Run state

  string test_name = "workload";
  bit verbose = 0;
  int seed = 1;
  xorshift random;
  scoreboard board;
  slot_config_t slot_config[CHANNELS];
  bit channel_ever[CHANNELS];
  longint unsigned ring_retries = 0;
  longint unsigned expected_refused = 0;
  bit refused_exact = 1;
  longint unsigned refused_low = 0;
  longint unsigned refused_high = 0;
  longint processed_rounds = -1;
  longint run_start_edge = 0;

  // the edge at which each channel's last record came, and its epoch
  longint last_record_edge[CHANNELS];
  int last_record_epoch[CHANNELS];
  int last_record_generation[CHANNELS];
  int last_record_length[CHANNELS];

  // Cycles that a finished profile may wait for its header in the test's load. An enable issued
  // within this time after a profile of the slot finished may drop that profile.
  longint header_wait = 600;

  // programs of this run, separated by core resets
  string programs[$];
  int programs_run = 0;

  // per test behaviour on records
  int record_hook = 0;
  localparam int HOOK_NONE = 0;
  localparam int HOOK_WORKLOAD = 1;
  localparam int HOOK_PREFETCH = 2;
  localparam int HOOK_CORRECTION = 3;
  localparam int HOOK_GENERATION = 4;
  localparam int HOOK_RATE_TWICE = 5;
  localparam int HOOK_READOUT = 6;
  localparam int HOOK_RESTART_OFFSET = 7;

  // Updates on their way to the model. The DUT keeps one pending update of each kind per slot, and
  // a later one replaces an earlier one, so the model must see each update after every round in which
  // the DUT could not have seen it and before the first in which it could. An update whose outcome the
  // bench learns later from the late flag holds the model until then.

  typedef struct {
    bit          correction;
    rate_entry_t entry;
    logic [15:0] offset;
    longint      first_round;
    bit          known;
    int          apply_offset;
    bit          sweep;
    int          min_epoch;
  } model_update_t;

  model_update_t model_updates[$];

  // Rate words of the pairs for one slot, which must be taken as they are offered
  localparam int TWICE_GROUP = 7;
  int twice_stalls = 0;
  int twice_words = 0;
  int sweep_offset[$];
  bit sweep_late[$];
  int late_tag_checked = 0;

  // Throughput evidence: per channel the first and last time tag after the warm-up
  longint through_first_tag[CHANNELS];
  longint through_last_tag[CHANNELS];
  longint through_warm_index = FAR;
  longint through_from_edge[CHANNELS];

  longint prefetch_first_round = 0;

  // Timing helpers

  function automatic longint round_now();
    longint m = core_edge - m_base;
    if (m < 0) return 0;
    return m / ROUND;
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Wait for the negative half cycle before edge m.
  task automatic wait_m(input longint m);
    while (next_m() < m) @(negedge core_clk);
  endtask

  // Wait until the next edge has round phase `phase` (modulo 512), at least one cycle from now.
  task automatic wait_phase(input int phase);
    @(negedge core_clk);
    while ((((next_m() - longint'(phase)) % ROUND) + ROUND) % ROUND != 0) @(negedge core_clk);
  endtask

  // Resets

  task automatic core_reset_assert();
    longint fall;
    @(negedge core_clk);
    core_rst_n = 0;
    fall = core_edge + 1;
    core_fall_edge = fall;
    core_rise_edge = -1;
    while (core_edge < fall + 2) @(negedge core_clk);
    reset_bookkeeping();
  endtask

  // Everything the DUT sent before its reset acted is in; the rest is dropped.
  task automatic reset_bookkeeping();
    model_feed = 0;
    consume_outputs();
    catch_up();
    board.flush_for_reset();
    model_h.core_reset();
    processed_rounds = -1;
    for (int b = 0; b < 3; b++) sample_total[b] = 0;
    band_rounds_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      channel_ever[c] = 0;
      through_first_tag[c] = -1;
      through_last_tag[c] = -1;
    end
    model_updates.delete();
    core_resets++;
    slots_cleared();
  endtask

  // A core reset of one to three edges: the pin is low for `width` cycles, so the core logic is
  // in reset at the edges F + 2 to F + width + 1 and m = 0 is edge F + width + 2. Strobes pause
  // around it, so that no sample meets the bookkeeping, and resume at m = 2.
  task automatic core_pulse(input int width = 1);
    longint fall;
    stop_samples();
    cycles(4);
    @(negedge core_clk);
    core_rst_n = 0;
    fall = core_edge + 1;
    core_fall_edge = fall;
    core_rise_edge = -1;
    repeat (width) @(negedge core_clk);
    core_rst_n = 1;
    core_rise_edge = fall + width;
    while (core_edge < fall + 2) @(negedge core_clk);
    reset_bookkeeping();
    m_base = fall + width + 2;
    model_feed = 1;
    for (int b = 0; b < 3; b++) start_band(b, 2 + b, 16);
  endtask

  // The pin rises in the negative half cycle before edge E; m = 0 is edge E + 2.
  task automatic core_reset_release();
    @(negedge core_clk);
    core_rst_n = 1;
    core_rise_edge = core_edge + 1;
    m_base = core_rise_edge + 2;
    model_feed = 1;
  endtask

  task automatic ring_reset_assert();
    @(negedge ring_clk);
    ring_rst_n = 0;
    ring_fall_edge = ring_edge + 1;
    ring_running = 0;
  endtask

  task automatic ring_reset_release();
    @(negedge ring_clk);
    ring_rst_n = 1;
    ring_rise_edge = ring_edge + 1;
    ring_running = 1;
  endtask

  // A program that follows another in the same run starts from a core reset alone, which the
  // previous program's end has asserted.
  task automatic power_up();
    if (programs_run == 0) begin
      core_rst_n = 0;
      ring_rst_n = 0;
      core_fall_edge = 1;
      ring_fall_edge = 1;
      cycles(24);
      ring_reset_release();
    end else begin
      cycles(24);
    end
    core_reset_release();
    run_start_edge = core_edge;
    slots_cleared();
  endtask

  // Ring access

  // Packets go out from one process, and the tests wait for its answer. Verilator copies a
  // task with timing into every place that calls it, and the packet sequence copied into
  // hundreds of places made the bench take many minutes to compile.
  typedef struct {
    bit          retry;
    int          node;
    int          op;
    int          address;
    logic [63:0] data;
    int          length;
    int          gap;
  } ring_request_t;

  ring_request_t ring_request;
  int ring_requested = 0;
  int ring_answered = 0;
  int ring_answer_op = 0;
  logic [63:0] ring_answer_data = '0;

  // A write that meets an earlier one still on its way is refused, so a write with retries
  // tries again with a growing gap.
  initial begin : ring_service
    forever begin
      wait (ring_requested != ring_answered);
      if (ring_request.retry) begin
        ring_answer_op = 3;
        for (int attempt = 0; attempt < 24 && ring_answer_op != 2; attempt++) begin
          ring.send(RING_NODE, 0, ring_request.address, ring_request.data, 5, 6, ring_answer_op, ring_answer_data);
          if (ring_answer_op != 2) begin
            ring_retries++;
            repeat (attempt + 1) @(negedge ring_clk);
          end
        end
        if (ring_answer_op != 2) fail($sformatf("ring write to %h refused 24 times", ring_request.address));
      end else begin
        ring.send(ring_request.node, ring_request.op, ring_request.address, ring_request.data, ring_request.length,
                  ring_request.gap, ring_answer_op, ring_answer_data);
      end
      ring_answered++;
    end
  end

  task automatic ring_post(input bit retry, input int node, input int op, input int address, input logic [63:0] data,
                           input int length, input int gap);
    ring_request.retry = retry;
    ring_request.node = node;
    ring_request.op = op;
    ring_request.address = address;
    ring_request.data = data;
    ring_request.length = length;
    ring_request.gap = gap;
    ring_requested++;
    wait (ring_answered == ring_requested);
  endtask

  task automatic ring_packet(input int node, input int op, input int address, input logic [63:0] data,
                             input int length, input int gap, output int op_out, output logic [63:0] data_out);
    ring_post(0, node, op, address, data, length, gap);
    op_out = ring_answer_op;
    data_out = ring_answer_data;
  endtask

  task automatic ring_write(input int address, input logic [63:0] data, output bit ok);
    ring_post(0, RING_NODE, 0, address, data, 5, 6);
    ok = ring_answer_op == 2;
  endtask

  task automatic ring_write_retry(input int address, input logic [63:0] data);
    ring_post(1, RING_NODE, 0, address, data, 5, 6);
  endtask

  task automatic ring_status(output longint unsigned drops, output longint unsigned refused, output bit core_up);
    int op;
    logic [63:0] back;
    ring_packet(RING_NODE, 1, 'h104, 64'h0123_4567_89AB_CDEF, 5, 3, op, back);
    if (op != 2) fail($sformatf("status read answered with op %0d", op));
    drops = 64'(back[15:0]);
    refused = 64'(back[31:16]);
    core_up = back[32];
    if (back[63:33] != 0) fail($sformatf("status read returned nonzero reserved bits %h", back[63:33]));
  endtask

  task automatic set_detector(input logic [7:0] fraction, input logic [2:0] spacing);
    ring_write_retry('h102, 64'({spacing, fraction}));
    model_h.set_detector(fraction, spacing);
  endtask

  task automatic set_correction(input logic [15:0] scale0, input logic [15:0] scale1, input logic [15:0] scale2, input bit enabled);
    ring_write_retry('h103, {15'd0, enabled, scale2, scale1, scale0});
    model_h.set_correction(scale0, scale1, scale2, enabled);
  endtask

  task automatic set_export(input logic [127:0] mask);
    ring_write_retry('h100, mask[63:0]);
    ring_write_retry('h101, mask[127:64]);
    for (int c = 0; c < CHANNELS; c++) model_h.set_export(c, mask[c]);
  endtask

  // Configuration lanes as the slot holds them: a core reset clears them, and a lane that would not
  // change is not written again, which saves ring time.
  logic [98:0] slot_written[CHANNELS];
  bit slot_enabled[CHANNELS];

  function automatic void slots_cleared();
    for (int c = 0; c < CHANNELS; c++) begin
      slot_written[c] = '0;
      slot_enabled[c] = 0;
    end
  endfunction

  task automatic configure_channel(input int unsigned channel, input slot_config_t c);
    logic [98:0] word = pack_config(c);
    logic [98:0] held = slot_written[channel];
    slot_config[channel] = c;
    if (slot_enabled[channel] || word[45:0] != held[45:0])
      ring_write_retry(channel, config_word(channel % 16, 0, word[45:0]));
    if (slot_enabled[channel] || word[91:46] != held[91:46])
      ring_write_retry(channel, config_word(channel % 16, 1, word[91:46]));
    if (slot_enabled[channel] || word[98:92] != held[98:92])
      ring_write_retry(channel, config_word(channel % 16, 2, 46'(word[98:92])));
    if (!slot_enabled[channel]) slot_written[channel] = word;
    model_h.configure(channel, word);
  endtask

  // Enable while the channel's band has no samples waiting: every start round before the samples
  // resume gives the same result.
  task automatic enable_quiet(input int unsigned channel, input logic [23:0] carrier, input logic [24:0] code);
    ring_write_retry(channel, enable_word(channel % 16, 1, carrier, code));
    slot_enabled[channel] = 1;
    model_h.enable(channel, carrier, code, 32'(round_now() + 1));
    board.channel_start(channel, slot_config[channel].band, round_now() + 1);
    channel_ever[channel] = 1;
  endtask

  // A slot's prefetch for round q lies within 64 cycles before its burst at phase 32 * slot. We issue
  // the write 100 cycles after the burst starts, so it lands well after that prefetch and long before
  // the one of round q + 1: the slot starts or stops at round q + 1.
  task automatic slot_event_windowed(input int unsigned channel, input logic [63:0] word, output longint start_round);
    bit ok = 0;
    int phase = (32 * int'(channel % 16) + 100) % ROUND;
    for (int attempt = 0; attempt < 8 && !ok; attempt++) begin
      wait_phase(phase);
      start_round = (next_m() - longint'(32 * (channel % 16) + 100)) / ROUND + 1;
      ring_write(channel, word, ok);
      if (!ok) ring_retries++;
    end
    if (!ok) fail($sformatf("slot event for channel %0d refused 8 times", channel));
  endtask

  // The running use has no burst between the write and the start, so only a profile that it
  // finished shortly before the write may still wait for its header, and be dropped.
  task automatic enable_windowed(input int unsigned channel, input logic [23:0] carrier, input logic [24:0] code);
    longint start_round;
    longint issued = next_m();
    slot_event_windowed(channel, enable_word(channel % 16, 1, carrier, code), start_round);
    slot_enabled[channel] = 1;
    model_h.enable(channel, carrier, code, 32'(start_round), issued - header_wait);
    board.channel_start(channel, slot_config[channel].band, start_round);
    channel_ever[channel] = 1;
  endtask

  task automatic disable_windowed(input int unsigned channel);
    longint stop_round;
    slot_event_windowed(channel, enable_word(channel % 16, 0, '0, '0), stop_round);
    slot_enabled[channel] = 0;
    model_h.disable_slot(channel, 32'(stop_round));
  endtask

  // The first round whose boundary an update accepted at `edge_number` can meet for `slot`
  function automatic longint first_round_for(longint edge_number, int unsigned slot);
    longint phase = edge_number - m_base - longint'(32 * slot) - PREFETCH_MARGIN;
    if (phase < 0) return 0;
    return phase / ROUND + 1;
  endfunction

  // A correction word from the ring, accepted at `edge_number`
  function automatic void queue_correction(int unsigned channel, logic [7:0] tag, logic [15:0] offset, longint edge_number);
    model_update_t u;
    u.correction = 1;
    u.entry.channel = channel;
    u.entry.tag = tag;
    u.entry.accept_edge = edge_number;
    u.offset = offset;
    u.first_round = first_round_for(edge_number, channel % 16);
    u.known = 1;
    u.apply_offset = 0;
    u.sweep = 0;
    u.min_epoch = 0;
    model_updates.push_back(u);
  endfunction

  // The reference model has no call for a correction word from the ring, so we set its pending
  // correction the way its own correction unit does.
  function automatic void model_correction(int unsigned channel, logic [7:0] tag, logic [15:0] offset);
    model_h.correction_pending[channel] = 1;
    model_h.correction_tag[channel] = 32'(tag);
    model_h.correction_offset[channel] = int'($signed(offset));
  endfunction

  // Process the model through round `target`, handing it each update once it may.
  function automatic void model_through(longint target);
    bit progress = 1;
    while (progress) begin
      longint limit = target;
      bit blocked[CHANNELS];
      progress = 0;
      foreach (model_updates[i]) if (model_updates[i].first_round - 1 < limit) limit = model_updates[i].first_round - 1;
      if (limit > processed_rounds) begin
        model_h.advance(64'(limit * ROUND));
        processed_rounds = limit;
      end
      for (int c = 0; c < CHANNELS; c++) blocked[c] = 0;
      for (int i = 0; i < model_updates.size(); i++) begin
        model_update_t u = model_updates[i];
        int unsigned c = u.entry.channel;
        if (blocked[c] || !u.known || u.first_round - 1 > processed_rounds) begin
          blocked[c] = 1;
          continue;
        end
        if (u.first_round <= processed_rounds)
          fail($sformatf("bench: update for channel %0d reached the model after round %0d was processed", c, u.first_round));
        if (u.correction) model_correction(c, u.entry.tag, u.offset);
        else model_h.rate_update(c, u.entry.tag, u.entry.carrier_rate, u.entry.code_rate, 32'(u.apply_offset));
        model_updates.delete(i);
        i--;
        progress = 1;
      end
    end
  endfunction

  // Samples

  // Strobes on band b start with the edge `first_m` and follow every `period` edges.
  task automatic start_band(input int b, input longint first_m, input int period);
    if (first_m <= next_m() - 1) fail($sformatf("bench: strobes of band %0d planned from m %0d, in the past", b, first_m));
    strobe_period[b] = period;
    strobe_next[b] = m_base + first_m;
    strobe_on[b] = 1;
  endtask

  task automatic stop_samples();
    for (int b = 0; b < 3; b++) strobe_on[b] = 0;
  endtask

  // Per-edge bookkeeping

  // Outputs are handled in one process for the same reason as ring packets. A test that
  // needs them handled now asks that process and waits, within the same time step.
  int consume_requested = 0;
  int consume_answered = 0;
  bit consume_catch_up = 0;

  function automatic void handle_outputs();
    while (rate_accepted.size() > 0) handle_rate(rate_accepted.pop_front());
    while (dut_records.size() > 0) handle_record(dut_records.pop_front());
  endfunction

  // The model and the round tables up to the current edge
  function automatic void model_catch_up();
    model_through(round_now());
    model_h.advance(64'(core_edge - m_base));
    for (int b = 0; b < 3; b++) band_rounds_until(b, round_now());
  endfunction

  initial begin : output_service
    forever begin
      wait (consume_requested != consume_answered);
      if (consume_catch_up) model_catch_up();
      else handle_outputs();
      consume_answered = consume_requested;
    end
  end

  task automatic consume_outputs();
    consume_catch_up = 0;
    consume_requested++;
    wait (consume_answered == consume_requested);
  endtask

  task automatic catch_up();
    consume_catch_up = 1;
    consume_requested++;
    wait (consume_answered == consume_requested);
  endtask

  always @(negedge core_clk) begin
    // Once the chains are stitched, scan_out shows the chains' last flops, so only unknowns are judged.
    if (core_edge >= 3 && $isunknown(scan_out)) fail($sformatf("scan_out is unknown: %h", scan_out));
    handle_outputs();
    if (model_feed && core_edge >= m_base && (core_edge - m_base) % ROUND == 0) advance_model();
  end

  function automatic void advance_model();
    model_through(round_now() - LAG);
    for (int b = 0; b < 3; b++) band_rounds_until(b, round_now() - 2);
    board.match_all();
  endfunction

  function automatic void handle_rate(rate_entry_t entry);
    model_update_t u;
    if (entry.group == TWICE_GROUP) begin
      twice_words++;
      if (entry.accept_edge != entry.start_edge) twice_stalls++;
    end
    if (entry.kind == RATE_NO_MODEL) return;
    u.correction = 0;
    u.entry = entry;
    u.offset = 0;
    u.first_round = first_round_for(entry.accept_edge, entry.channel % 16);
    u.known = entry.kind == RATE_ON_TIME;
    u.apply_offset = 0;
    u.sweep = entry.group == 0;
    u.min_epoch = entry.group == 0 ? int'(entry.tag) : entry.offset;
    model_updates.push_back(u);
    if (entry.kind == RATE_RESOLVE && entry.group == 0 && prefetch_first_round > 0) begin
      int unsigned s = entry.channel % 16;
      model_updates[$].entry.offset = int'(entry.accept_edge - m_base - epoch_end_round(int'(entry.tag)) * ROUND - longint'(32 * s));
    end
  endfunction

  function automatic void handle_record(dut_record_t r);
    int unsigned c;
    int epoch;
    if (r.words.size() < 2) begin
      fail($sformatf("record of %0d words", r.words.size()));
      return;
    end
    c = record_channel(r.words[0]);
    epoch = int'(r.words[1][63:56]);
    if (!channel_ever[c])
      fail($sformatf("record for channel %0d, which was not enabled since the core reset: %s", c, describe_record(r.words[0], r.words[1])));
    if (verbose) $display("record m %0d round %0d: channel %0d %s, %0d words", core_edge - m_base, round_now(), c,
                          describe_record(r.words[0], r.words[1]), r.words.size());
    resolve_updates(c, epoch, r.words[0][53]);
    last_record_edge[c] = core_edge;
    last_record_epoch[c] = epoch;
    last_record_generation[c] = int'(r.words[0][47:46]);
    last_record_length[c] = r.words.size();
    through_record(c, r.words[0]);
    board.add_dut(r);
    case (record_hook)
      HOOK_WORKLOAD: workload_record(c, epoch);
      HOOK_PREFETCH: prefetch_record(c, epoch);
      HOOK_CORRECTION: correction_record(c, epoch);
      HOOK_GENERATION: generation_record(c, r);
      HOOK_RATE_TWICE: rate_twice_record(c, epoch);
      HOOK_READOUT: readout_record(c, r);
      HOOK_RESTART_OFFSET: restart_offset_record(c, r);
      default: ;
    endcase
  endfunction

  // A sweep update tagged T applies at the end of epoch T when on time, else at the end of T + 1 with
  // the late flag. A late-tag update applies at the first boundary after it lands, with the flag.
  function automatic void resolve_updates(int unsigned c, int epoch, bit late);
    for (int i = 0; i < model_updates.size(); i++) begin
      model_update_t u = model_updates[i];
      int apply = -1;
      if (u.known || u.entry.channel != c) continue;
      if (u.sweep) begin
        int after = (epoch - int'(u.entry.tag)) & 255;
        if (after == 1) begin
          apply = late ? int'(u.entry.tag) + 1 : int'(u.entry.tag);
          sweep_offset.push_back(u.entry.offset);
          sweep_late.push_back(late);
        end else if (after > 1 && after < 128) begin
          fail($sformatf("channel %0d: no record of epoch %0d to show where the update tagged %0d applied", c,
                         (int'(u.entry.tag) + 1) & 255, u.entry.tag));
          apply = int'(u.entry.tag);
        end
      end else begin
        int after = (epoch - u.min_epoch) & 255;
        if (after < 128) begin
          if (late && after == 0) begin
            apply = epoch;
            late_tag_checked++;
          end else begin
            fail($sformatf("channel %0d: update tagged %0d (ended) should apply late at the end of epoch %0d, record of epoch %0d has late flag %0b",
                           c, u.entry.tag, u.min_epoch, epoch, late));
            apply = u.min_epoch;
          end
        end
      end
      if (apply >= 0) begin
        model_updates[i].known = 1;
        model_updates[i].apply_offset = (apply - int'(u.entry.tag)) & 255;
      end
    end
  endfunction

  function automatic void through_record(int unsigned c, logic [63:0] word0);
    longint tag = record_tag(word0);
    if (tag < through_warm_index || core_edge < through_from_edge[c]) return;
    if (through_first_tag[c] < 0) through_first_tag[c] = tag;
    through_last_tag[c] = tag;
  endfunction

  // Correlations per cycle from the records: each channel correlated TAPS taps with every sample
  // between two of its time tags, over the edges at which those samples were captured.
  function automatic real throughput();
    real total = 0.0;
    for (int c = 0; c < CHANNELS; c++) begin
      int b = int'(slot_config[c].band == 3 ? 2 : slot_config[c].band);
      longint first = through_first_tag[c];
      longint last = through_last_tag[c];
      if (first < 0 || last <= first || last >= longint'(sample_total[b])) continue;
      total += real'(TAPS) * real'(last - first) / real'(sample_m[b][last] - sample_m[b][first]);
    end
    return total;
  endfunction

  // Ending

  task automatic drain(input int rounds);
    stop_samples();
    cycles(rounds * ROUND);
    consume_outputs();
  endtask

  task automatic finish_checks(input bit read_status);
    longint unsigned drops = 0;
    longint unsigned refused = 0;
    bit core_up = 0;
    foreach (model_updates[i]) begin
      if (!model_updates[i].known) begin
        fail($sformatf("the rate update for channel %0d tagged %0d never showed where it applied",
                       model_updates[i].entry.channel, model_updates[i].entry.tag));
        model_updates[i].known = 1;
      end
    end
    if (read_status) begin
      // The status on the ring side is refreshed at least every 2 us.
      cycles(2400);
      ring_status(drops, refused, core_up);
      if (!core_up) fail("status says the core logic is in reset");
      if (refused_exact && refused != expected_refused)
        fail($sformatf("status counts %0d refused configuration writes, expected %0d", refused, expected_refused));
      if (!refused_exact && (refused < refused_low || refused > refused_high))
        fail($sformatf("status counts %0d refused configuration writes, expected %0d to %0d", refused, refused_low, refused_high));
    end
    consume_outputs();
    // Everything offered has been taken, and nothing is left half sent.
    if (rate_queue.size() > 0) fail($sformatf("%0d rate words were never taken", rate_queue.size()));
    if (meas.current.words.size() > 0) fail($sformatf("a record stopped after %0d words", meas.current.words.size()));
    if (trk_meas_valid !== 1'b0) fail("trk_meas_valid is still high after every record should have left");
    catch_up();
    if (model_updates.size() > 0) fail($sformatf("%0d updates never reached the model", model_updates.size()));
    board.finish(drops, read_status);
  endtask

  function automatic void report_program(string name);
    $display("bench: test %s seed %0d, %0d core cycles, %0d records matched, %0d words compared, %0d skipped as dropped, %0d with undefined powers (%0d from overwritten samples)",
             name, seed, core_edge - run_start_edge, board.matched, board.compared_words, board.skipped, board.overrun_records, board.overwrite_records);
    $display("bench: test %s compared %0d profiles and %0d time tags with the model", name, board.compared_profiles, board.compared_tags);
    $display("bench: ring packets %0d (ok %0d, error %0d, retries %0d), trk_meas words %0d, %0d expected records dropped by core resets",
             ring.packets, ring.ok_count, ring.error_count, ring_retries, meas_words, board.reset_discarded);
    $display("bench: records around enables: %0d sent, %0d dropped, %0d dropped as the model predicts",
             board.optional_sent, board.optional_dropped, model_h.enable_drops);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Watchdog in simulated time

  real watchdog_us = 400.0;

  initial begin
    #1;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
    report_program(programs_run < programs.size() ? programs[programs_run] : test_name);
    finish_run();
  end

  // Test programs

  localparam int unsigned CA_RATE = 516913;
  localparam int unsigned FAST_RATE = 5169129;
  localparam int unsigned ONE_CHIP_PER_ROUND = 1 << 20;

  int unsigned channel_carrier[CHANNELS];
  int unsigned channel_code[CHANNELS];

  // A generic slot on `band` with a C/A generator, whose epochs end every 2^epoch_length chips
  function automatic slot_config_t generic_config(int unsigned band, int unsigned prn, int unsigned epoch_length,
                                                  int unsigned integration_length);
    slot_config_t c = ca_config(prn);
    c.band = band;
    c.epoch_length = epoch_length;
    c.integration_length = integration_length;
    return c;
  endfunction

  // A two-chip code from register A alone, with one epoch to an integration. Only lane 0 of
  // its configuration differs from zero, so a slot takes one configuration write.
  function automatic slot_config_t two_chip_config(int unsigned band);
    slot_config_t c = generic_config(band, 1, 0, 0);
    c.code_length = 2;
    c.a_short_cycle = 1;
    c.a_feedback = 1;
    c.a_output = 0;
    c.b_feedback = 0;
    c.b_initial = 0;
    c.b_output0 = 0;
    c.b_output1 = 0;
    return c;
  endfunction

  // Doppler of a few kHz, on an intermediate frequency of 1/113 cycle per sample for every fourth
  // channel, so that the carrier phase walks through the whole wipeoff table
  function automatic int unsigned doppler(int unsigned channel);
    int intermediate = channel % 4 == 3 ? 32'h2_3450 : 0;
    return 32'(intermediate + int'(channel % 9) * 113 - 452) & 24'hFF_FFFF;
  endfunction

  // Configure and enable a set of channels while no samples flow, then start every band so that
  // round `first_round` is the first with 32 samples. Returns that round.
  task automatic start_quiet(input int unsigned channels[$], output longint first_round);
    foreach (channels[i]) configure_channel(channels[i], slot_config[channels[i]]);
    foreach (channels[i]) enable_quiet(channels[i], 24'(channel_carrier[channels[i]]), 25'(channel_code[channels[i]]));
    first_round = round_now() + 3;
  endtask

  task automatic start_all_bands(input longint first_round);
    start_band(0, (first_round - 1) * ROUND + 1, 16);
    start_band(1, (first_round - 1) * ROUND + 6, 16);
    start_band(2, (first_round - 1) * ROUND + 11, 16);
  endtask

  // Satellites on each band that match some of the configured channels. Each band's channels start
  // consuming at sample index `start_index`.
  task automatic add_satellites(input int unsigned channels[$], input longint start_index, input int count,
                                input int amplitude, input int noise);
    int added[3] = '{0, 0, 0};
    for (int b = 0; b < 3; b++) band_source[b].noise = noise;
    foreach (channels[i]) begin
      int unsigned c = channels[i];
      int b = int'(slot_config[c].band == 3 ? 2 : slot_config[c].band);
      int delay = int'(c % 7) - 3;
      if (added[b] >= count) continue;
      band_source[b].add_path(slot_config[c], channel_code[c] + 24, start_index, delay, amplitude,
                              channel_carrier[c] + 7, 32'h40_0000 * (c % 4));
      if (added[b] == 0) begin
        // a weaker echo 5/8 chip behind the first path
        band_source[b].add_path(slot_config[c], channel_code[c] + 24, start_index, delay + 5, amplitude / 2,
                                channel_carrier[c] + 7, 32'h10_0000);
      end
      added[b]++;
    end
  endtask

  // A run may chain programs, as in +test=ring_hold,rate_twice. Each ends with its checks, and a
  // core reset alone separates it from the next.
  task automatic run_test();
    string name = "";
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        programs.push_back(name);
        name = "";
      end else begin
        name = {name, string'(test_name[i])};
      end
    end
    foreach (programs[i]) begin
      if (i > 0) next_program();
      run_program(programs[i]);
      report_program(programs[i]);
      programs_run++;
    end
  endtask

  // Back to the state of a fresh run, in reset
  task automatic next_program();
    stop_samples();
    for (int b = 0; b < 3; b++) begin
      plan_on[b] = 0;
      strobe_period[b] = 16;
      strobe_skip[b] = -1;
    end
    cycles(4);
    core_reset_assert();
    board = new(model_h);
    for (int b = 0; b < 3; b++) band_source[b] = new(32'(seed) * 3 + 32'(b) + 32'(programs_run * 7));
    meas_ready_mode = 0;
    meas_ready_percent = 100;
    rate_pause_percent = 0;
    record_hook = HOOK_NONE;
    expected_refused = 0;
    refused_exact = 1;
    header_wait = 600;
    through_warm_index = FAR;
    for (int c = 0; c < CHANNELS; c++) begin
      through_from_edge[c] = 0;
      last_record_edge[c] = 0;
    end
  endtask

  task automatic run_program(input string name);
    case (name)
      "workload": test_workload();
      "reset": test_reset();
      "fold": test_fold();
      "correction": test_correction();
      "prefetch": test_prefetch();
      "backpressure": test_backpressure();
      "samples": test_samples();
      "buffer": test_buffer();
      "slots": test_slots();
      "clip": test_clip();
      "generation": test_generation();
      "restart_offset": test_restart_offset();
      "readout_fold": test_readout_fold();
      "readout_queue": test_readout_queue();
      "ring_hold": test_ring_hold();
      "rate_twice": test_rate_twice();
      "core_first": test_core_first();
      "reset_write": test_reset_write();
      "link_reset": test_link_reset();
      "power_up": test_power_up();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Workload: all 128 channels on three bands, corrections on, rate updates from the tracking port

  int unsigned workload_export[] = '{0, 1, 2, 3, 4, 5, 16, 37, 58, 79, 100, 121, 127};
  rate_entry_t burst_buffer[$];
  longint burst_oldest = 0;

  function automatic slot_config_t workload_config(int unsigned channel);
    int unsigned band = channel % 3;
    int unsigned prn = channel / 3;
    slot_config_t c;
    if (band == 0) begin
      c = ca_config(prn + 1);
      c.epoch_length = 2;
    end else if (band == 1) begin
      c = l5_config(prn);
      c.epoch_length = 6;
    end else begin
      c = e5a_config(prn);
      c.epoch_length = 6;
    end
    c.integration_length = 0;
    return c;
  endfunction

  function automatic void workload_record(int unsigned c, int epoch);
    rate_entry_t e;
    if (is_member(workload_moved, c)) return;
    if (random.below(100) >= 30) return;
    e.channel = c;
    e.kind = RATE_ON_TIME;
    // The L5 and E5a epochs are long enough for an update tagged with the epoch in progress.
    e.tag = 8'(epoch + ((slot_config[c].band != 0 && random.below(2) == 0) ? 1 : 2));
    channel_carrier[c] = (channel_carrier[c] + random.below(17) - 8) & 24'hFF_FFFF;
    channel_code[c] = channel_code[c] + random.below(9) - 4;
    e.carrier_rate = 24'(channel_carrier[c]);
    e.code_rate = 25'(channel_code[c]);
    e.word = rate_word(c, e.tag, e.carrier_rate, e.code_rate);
    e.start_edge = 0;
    e.group = 0;
    e.offset = 0;
    if (burst_buffer.size() == 0) burst_oldest = core_edge;
    burst_buffer.push_back(e);
    if (burst_buffer.size() >= 6) flush_bursts();
  endfunction

  // Rate words go out back to back in bursts, which fill the 4-word FIFO.
  function automatic void flush_bursts();
    while (burst_buffer.size() > 0) push_rate(burst_buffer.pop_front());
  endfunction

  // Two channels are configured again while the others run, one on band 0 and one moving to band 2:
  // the top's band of every other channel must stay as its own configuration set it. Each slot
  // stops for four rounds before its configuration word, so that its last profile and correction
  // are through before the band changes and the enable clears the correction; its rate per cycle
  // counts from its restart.
  int unsigned workload_moved[$] = '{0, 3};

  task automatic move_band(input int unsigned c, input int unsigned band);
    longint restart_round;
    disable_windowed(c);
    cycles(4 * ROUND);
    slot_config[c].band = band;
    slot_config[c].coherent_shift = slot_config[c].coherent_shift ^ 1;
    configure_channel(c, slot_config[c]);
    enable_windowed(c, 24'(channel_carrier[c]), 25'(channel_code[c]));
    restart_round = round_now() + 1;
    through_first_tag[c] = -1;
    through_last_tag[c] = -1;
    through_from_edge[c] = m_base + (restart_round + 2) * ROUND;
  endtask

  task automatic test_workload();
    int moved = 0;
    logic [127:0] export_mask = '0;
    int unsigned all[$];
    longint first_round;
    power_up();
    cycles(64);
    set_detector(8'd160, 3'd2);
    set_correction(16'hC000, 16'h8000, 16'hA000, 1);
    foreach (workload_export[i]) export_mask[workload_export[i]] = 1;
    set_export(export_mask);
    for (int c = 0; c < CHANNELS; c++) begin
      all.push_back(c);
      slot_config[c] = workload_config(c);
      channel_carrier[c] = doppler(c);
      channel_code[c] = (c % 3 == 0 ? CA_RATE : FAST_RATE) + (c % 5) * 3;
    end
    start_quiet(all, first_round);
    add_satellites(all, 0, 3, 3, 2);
    start_all_bands(first_round);
    through_warm_index = 32 * 14;
    record_hook = HOOK_WORKLOAD;
    meas_ready_mode = 1;
    meas_ready_percent = 90;
    rate_pause_percent = 10;
    while (next_m() < (first_round + 40) * ROUND) begin
      cycles(64);
      if (next_m() >= (first_round + 6) * ROUND && moved == 0) begin
        move_band(workload_moved[0], 0);
        moved++;
      end
      if (next_m() >= (first_round + 14) * ROUND && moved == 1) begin
        move_band(workload_moved[1], 2);
        moved++;
      end
      if (burst_buffer.size() > 0 && core_edge - burst_oldest > 300) flush_bursts();
    end
    record_hook = HOOK_NONE;
    flush_bursts();
    drain(4);
    finish_checks(1);
    $display("FIGURE correlations_per_cycle %0.2f", throughput());
    $display("FIGURE cycles %0d", core_edge - run_start_edge);
  endtask

  // Resets (R1): power-up and mid-traffic resets of each domain with an access in the first cycle
  // after each reset ends, enables after reset, status and ring rules

  int unsigned reset_channels[$];

  function automatic void reset_test_setup();
    reset_channels.delete();
    for (int p = 0; p < 8; p++) begin
      reset_channels.push_back(16 * p + 3);
      reset_channels.push_back(16 * p + 12);
    end
    foreach (reset_channels[i]) begin
      int unsigned c = reset_channels[i];
      slot_config[c] = generic_config(c % 3, c % 10 + 1, 2, 1);
      channel_carrier[c] = doppler(c);
      channel_code[c] = ONE_CHIP_PER_ROUND + 3000 + 17 * (c % 5);
    end

    // field values that act as others: band 3 as band 2, coherent shift 6 as 4, epoch lengths 15 and
    // 14 as 0, an A short cycle inside the period
    slot_config[reset_channels[0]].band = 3;
    slot_config[reset_channels[1]].coherent_shift = 6;
    slot_config[reset_channels[1]].noncoherent_shift = 7;
    slot_config[reset_channels[2]].epoch_length = 15;
    slot_config[reset_channels[2]].code_length = 4;
    slot_config[reset_channels[3]].epoch_length = 14;
    slot_config[reset_channels[3]].code_length = 5;
    slot_config[reset_channels[3]].integration_length = 0;
    slot_config[reset_channels[4]].a_short_cycle = 3;
    slot_config[reset_channels[4]].epoch_length = 0;
    slot_config[reset_channels[4]].code_length = 7;
  endfunction

  // An enabled channel's configuration word: refused by the dispatcher and counted
  function automatic logic [63:0] refused_word(int unsigned c);
    return config_word(c % 16, 0, 46'h1234);
  endfunction

  task automatic check_status(input bit expect_up, input longint unsigned expect_drops, input longint unsigned expect_refused);
    longint unsigned drops;
    longint unsigned refused;
    bit up;
    ring_status(drops, refused, up);
    if (up != expect_up) fail($sformatf("status says core logic out of reset = %0b, expected %0b", up, expect_up));
    if (drops != expect_drops) fail($sformatf("status counts %0d dropped records, expected %0d", drops, expect_drops));
    if (refused != expect_refused) fail($sformatf("status counts %0d refused writes, expected %0d", refused, expect_refused));
  endtask

  task automatic enable_reset_channels();
    foreach (reset_channels[i]) configure_channel(reset_channels[i], slot_config[reset_channels[i]]);
    foreach (reset_channels[i]) enable_windowed(reset_channels[i], 24'(channel_carrier[reset_channels[i]]),
                                                25'(channel_code[reset_channels[i]]));
  endtask

  // Release the core reset with a rate word and strobes presented from the first cycle after it,
  // strobes placed at m = -2, -1 and 0 so that a miscount shows in the time tags.
  task automatic core_release_with_accesses(input int rotate);
    rate_entry_t e;
    longint rise;
    @(negedge core_clk);
    rise = core_edge + 2;
    e.channel = 5;
    e.tag = 0;
    e.carrier_rate = 24'h000123;
    e.code_rate = 25'(ONE_CHIP_PER_ROUND);
    e.word = rate_word(5, 0, e.carrier_rate, e.code_rate);
    e.kind = RATE_NO_MODEL;
    e.start_edge = rise;
    e.group = 0;
    e.offset = 0;
    push_rate(e);
    for (int b = 0; b < 3; b++) begin
      strobe_period[b] = 16;
      strobe_next[b] = rise + longint'((b + rotate) % 3);
      strobe_on[b] = 1;
    end
    m_base = rise + 2;
    core_reset_release();
    if (core_rise_edge != rise) fail("bench: reset release landed on the wrong edge");
  endtask

  // A write whose header reaches the ring node before the core logic can have left reset must be refused.
  task automatic ring_write_expect_error(input int address, input logic [63:0] data, input string context_text);
    int op;
    logic [63:0] back;
    ring.start_now = 1;
    ring_packet(RING_NODE, 0, address, data, 5, 3, op, back);
    if (op != 3) fail($sformatf("ring write %s answered with op %0d, expected an error", context_text, op));
  endtask

  // The rest of a core reset held for thousands of cycles: writes refused and the status read as in
  // reset while it lasts, then the release with accesses in its first cycles
  task automatic long_reset_rest();
    bit ok;
    cycles(150);
    begin
      rate_entry_t e;
      e.channel = 3;
      e.tag = 1;
      e.carrier_rate = 24'h000777;
      e.code_rate = 25'(ONE_CHIP_PER_ROUND);
      e.word = rate_word(3, 1, e.carrier_rate, e.code_rate);
      e.kind = RATE_NO_MODEL;
      e.start_edge = 0;
      e.group = 0;
      e.offset = 0;
      push_rate(e);
    end
    ring_write(3, enable_word(3, 1, 24'h0, 25'h1), ok);
    if (ok) fail("ring write accepted during a core reset");
    cycles(2500);
    check_status(0, 0, 0);
    cycles(300);
    core_release_with_accesses(1);
    @(negedge ring_clk);
    ring_write_expect_error('h102, 64'h0000_0000_0000_0280, "in the first ring cycle after a core reset");
    cycles(2400);
    // The core reset cleared the counters and the ring registers.
    check_status(1, 0, 0);
  endtask

  task automatic test_reset();
    bit pulse = $test$plusargs("pulse");
    int op;
    logic [63:0] back;
    bit ok;
    int unsigned victim;

    reset_test_setup();
    set_bands_noise();

    // power-up: ring first, with a packet whose first word comes in the cycle the ring reset ends
    core_rst_n = 0;
    ring_rst_n = 0;
    core_fall_edge = 1;
    ring_fall_edge = 1;
    cycles(24);
    ring.lenient = 1;
    @(negedge ring_clk);
    ring_rst_n = 1;
    ring_rise_edge = ring_edge + 1;
    ring_running = 1;
    ring.start_now = 1;
    ring_packet(RING_NODE, 0, 'h102, 64'h0000_0000_0000_0280, 5, 3, op, back);
    repeat (4) @(negedge ring_clk);
    ring.lenient = 0;

    // While the core is in reset, every write is refused.
    ring_write(0, enable_word(0, 1, 24'h0, 25'h1), ok);
    if (ok) fail("ring write accepted while the core logic is in reset");
    check_status(0, 0, 0);

    // core release: rate word and strobes from the first cycle, then a ring write in the first ring cycle
    core_release_with_accesses(0);
    run_start_edge = core_edge;
    @(negedge ring_clk);
    ring_write_expect_error('h102, 64'h0000_0000_0000_0280, "in the first ring cycle after the core reset");
    cycles(2400);
    check_status(1, 0, 0);

    // enables after reset, with samples flowing
    set_detector(8'd128, 3'd2);
    set_correction(16'h8000, 16'h8000, 16'h8000, 1);
    set_export({64'h0000_1000_0000_0008, 64'h0000_0000_1000_0008});
    enable_reset_channels();
    // The seed moves the core reset within the round.
    wait_m((round_now() + 12) * ROUND + 200 + longint'(random.below(300)));

    // core reset alone in mid-integration, with traffic on every port: records stalled by ready, and
    // rate words in the FIFO and on the pins with tags too far ahead to apply before the reset
    meas_ready_mode = 3;
    for (int k = 0; k < 8; k++) begin
      rate_entry_t e;
      e.channel = reset_channels[k];
      e.tag = 8'(100 + k);
      e.carrier_rate = 24'h000321;
      e.code_rate = 25'(ONE_CHIP_PER_ROUND);
      e.word = rate_word(e.channel, e.tag, e.carrier_rate, e.code_rate);
      e.kind = RATE_NO_MODEL;
      e.start_edge = 0;
      e.group = 0;
      e.offset = 0;
      push_rate(e);
    end
    cycles(4);
    if (pulse) begin
      core_pulse();
      meas_ready_mode = 0;
      cycles(2400);
      check_status(1, 0, 0);
    end else begin
      core_reset_assert();
      meas_ready_mode = 0;
      long_reset_rest();
    end
    // The core reset cleared every configuration lane, so lanes that are now zero are not written:
    // lane 2 of one slot and lanes 1 and 2 of another.
    slot_config[reset_channels[6]].b_output0 = 1;
    slot_config[reset_channels[6]].b_output1 = 0;
    slot_config[reset_channels[7]].a_feedback = 1;
    slot_config[reset_channels[7]].a_output = 0;
    slot_config[reset_channels[7]].a_short_cycle = 5;
    slot_config[reset_channels[7]].b_feedback = 0;
    slot_config[reset_channels[7]].b_initial = 0;
    slot_config[reset_channels[7]].b_output0 = 0;
    slot_config[reset_channels[7]].b_output1 = 0;
    set_detector(8'd96, 3'd3);
    set_correction(16'h6000, 16'h9000, 16'hF000, 1);
    set_export({64'h0000_0000_0000_1000, 64'h0000_1000_0000_0008});
    enable_reset_channels();
    wait_m((round_now() + 10) * ROUND);

    // ring rules: refused configuration, a write behind another, other nodes, short packets, bad reads
    ring_write_retry(reset_channels[0], refused_word(reset_channels[0]));
    expected_refused++;
    // A write right behind another may meet it on its way to the core. Either answer is allowed,
    // and the refused count shows whether each write was performed.
    for (int pair = 0; pair < 3; pair++) begin
      repeat (20) @(negedge ring_clk);
      for (int k = 0; k < 2; k++) begin
        ring_packet(RING_NODE, 0, reset_channels[k], refused_word(reset_channels[k]), 5, 1, op, back);
        if (op == 2) expected_refused++;
      end
    end
    repeat (20) @(negedge ring_clk);
    ring_packet(3, 0, 'h102, 64'hFFFF_FFFF_FFFF_FFFF, 5, 2, op, back);
    ring_packet(9, 1, 'h104, 64'hFFFF_FFFF_FFFF_FFFF, 5, 2, op, back);
    ring_packet(RING_NODE, 0, 'h100, 64'hFFFF_FFFF_FFFF_FFFF, 3, 4, op, back);
    ring_packet(RING_NODE, 0, 'h101, 64'hFFFF_FFFF_FFFF_FFFF, 1, 4, op, back);
    repeat (20) @(negedge ring_clk);
    ring_packet(RING_NODE, 1, 'h100, 64'h5555_5555_5555_5555, 5, 3, op, back);
    if (op != 3 || back != 0) fail($sformatf("read of a write-only register answered op %0d data %h", op, back));
    // Packets that already carry a response are forwarded with a response and have no effect.
    ring_packet(RING_NODE, 2, 'h100, 64'hFFFF_FFFF_FFFF_FFFF, 5, 3, op, back);
    ring_packet(RING_NODE, 3, 'h101, 64'hFFFF_FFFF_FFFF_FFFF, 5, 3, op, back);
    ring_packet(RING_NODE, 0, 'h3FF, 64'h1, 5, 3, op, back);
    if (op != 3) fail("write to an unmapped address was not refused");

    // disable a slot, reconfigure it before it stops, and enable it again; restart a running slot
    victim = reset_channels[1];
    wait_record(victim);
    disable_windowed(victim);
    slot_config[victim].coherent_shift = 2;
    slot_config[victim].epoch_length = 1;
    configure_channel(victim, slot_config[victim]);
    // lane 3 carries no configuration bit
    ring_write_retry(victim, config_word(victim % 16, 3, {46{1'b1}}));
    cycles(1200);
    enable_windowed(victim, 24'(channel_carrier[victim]), 25'(channel_code[victim] + 99));
    wait_record(reset_channels[0]);
    enable_windowed(reset_channels[0], 24'(channel_carrier[reset_channels[0]] + 5), 25'(channel_code[reset_channels[0]]));
    wait_m((round_now() + 9) * ROUND);

    // ring reset alone in mid-traffic: a refused write on its way, and a packet in the first
    // ring cycle after the ring reset ends; each write is performed once or not at all
    refused_exact = 0;
    refused_low = expected_refused;
    refused_high = expected_refused + 2;
    ring_packet(RING_NODE, 0, reset_channels[1], refused_word(reset_channels[1]), 5, 1 + int'(random.below(3)), op, back);
    ring_reset_assert();
    repeat (6) @(negedge ring_clk);
    ring.lenient = 1;
    @(negedge ring_clk);
    ring_rst_n = 1;
    ring_rise_edge = ring_edge + 1;
    ring_running = 1;
    ring.start_now = 1;
    ring_packet(RING_NODE, 0, reset_channels[2], refused_word(reset_channels[2]), 5, 3, op, back);
    repeat (4) @(negedge ring_clk);
    ring.lenient = 0;
    repeat (10) @(negedge ring_clk);
    ring_write_retry(reset_channels[4], refused_word(reset_channels[4]));
    refused_low++;
    refused_high++;

    // The status that a read returns is at most 2 us old, also right after a ring reset.
    cycles(2200);
    begin
      longint unsigned drops;
      longint unsigned refused;
      bit up;
      ring_status(drops, refused, up);
      if (!up || drops != 0 || refused < refused_low || refused > refused_high)
        fail($sformatf("status 2 us after a ring reset: core up %0b, %0d dropped, %0d refused (expected %0d to %0d)",
                       up, drops, refused, refused_low, refused_high));
    end
    wait_m((round_now() + 7) * ROUND);

    drain(4);
    finish_checks(1);
  endtask

  task automatic wait_record(input int unsigned channel);
    longint seen = last_record_edge[channel];
    longint limit = core_edge + 40 * ROUND;
    while (last_record_edge[channel] == seen && core_edge < limit) @(negedge core_clk);
    if (core_edge >= limit) fail($sformatf("no record from channel %0d for 40 rounds", channel));
  endtask

  function automatic void set_bands_noise();
    for (int b = 0; b < 3; b++) band_source[b].noise = 3;
  endfunction

  // Folds (R2): all 16 slots of partition 0 end epochs in the same round, with one-round epochs back
  // to back; six slots of partition 5 do the same with a longer pattern, and two other partitions run
  // lightly. The collector must take a partition's 16 profiles within the round without folds. Then
  // three more partitions add a profile per slot and round, far more than the detector takes:
  // profiles queue in every partition, many are dropped, and each drop shows as the profile-overrun
  // flag of the slot's next record. Eight slots of partition 3 are then restarted, and each
  // enable clears that flag.

  int unsigned overload_partitions[3] = '{3, 4, 6};

  task automatic test_fold();
    int unsigned chans[$];
    longint first_round;
    longint dropped_first = 0;
    longint dropped_other = 0;
    power_up();
    cycles(64);
    // threshold 0 acts as 256 and spacing 0 as 1
    set_detector(8'd0, 3'd0);
    set_correction(16'h0, 16'h0, 16'h0, 0);
    set_export({64'h0000_0000_000F_0000, 64'h000F_0000_0000_000F});
    for (int s = 0; s < 16; s++) begin
      slot_config_t c = generic_config(1, s + 1, 1, 1);
      c.code_length = 3;
      c.coherent_shift = 0;
      c.noncoherent_shift = 0;
      slot_config[s] = c;
      channel_carrier[s] = doppler(s);
      channel_code[s] = ONE_CHIP_PER_ROUND;
      chans.push_back(s);
      // Partitions 3, 4 and 6 run on band 0, which starts late: a two-chip code at two chips a round
      // ends an epoch, and an integration, in every round.
      c = two_chip_config(0);
      foreach (overload_partitions[i]) begin
        int unsigned o = 16 * overload_partitions[i] + s;
        slot_config[o] = c;
        channel_carrier[o] = doppler(o);
        channel_code[o] = 2 * ONE_CHIP_PER_ROUND;
        chans.push_back(o);
      end
      // The 5-chip code ends epochs at chips 2, 4 and 5, so three-epoch integrations end just
      // before a round without folds.
      if (s < 6) begin
        c = generic_config(2, s + 1, 1, 2);
        c.code_length = 5;
        c.coherent_shift = 0;
        c.noncoherent_shift = 0;
        slot_config[80 + s] = c;
        channel_carrier[80 + s] = doppler(80 + s);
        channel_code[80 + s] = ONE_CHIP_PER_ROUND + 1024;
        chans.push_back(80 + s);
      end
    end
    for (int p = 1; p < 8; p++) begin
      if (p != 2 && p != 7) continue;
      slot_config[16 * p + 7] = generic_config(2, p + 1, 2, 0);
      channel_carrier[16 * p + 7] = doppler(p);
      channel_code[16 * p + 7] = ONE_CHIP_PER_ROUND + 777;
      chans.push_back(16 * p + 7);
    end
    start_quiet(chans, first_round);
    add_satellites(chans, 0, 2, 4, 2);
    start_band(1, (first_round - 1) * ROUND + 6, 16);
    start_band(2, (first_round - 1) * ROUND + 11, 16);
    meas_ready_mode = 0;
    wait_m((first_round + 14) * ROUND);

    // overload
    board.profile_drops_allowed = 1;
    start_band(0, next_m() + 1, 16);
    wait_m((first_round + 17) * ROUND);

    // restarts in mid-overload
    // A slot whose profile was dropped gets an enable before its next header, so the new use's
    // first record must not carry the old use's profile-overrun flag. Slots five apart fit three
    // restarts into a round.
    for (int k = 0; k < 8; k++) begin
      int unsigned c = 16 * overload_partitions[0] + (5 * k) % 16;
      enable_windowed(c, 24'(channel_carrier[c]), 25'(channel_code[c]));
    end
    wait_m((first_round + 24) * ROUND);
    drain(4);
    finish_checks(1);
    $display("bench: %0d records after an enable that cleared the profile-overrun flag of a dropped profile", board.enable_cleared);
    if (board.enable_cleared == 0) fail("no enable came between a dropped profile and the slot's next record");
    for (int c = 0; c < CHANNELS; c++) begin
      if (c < 16) dropped_first += longint'(board.profile_skipped[c]);
      else dropped_other += longint'(board.profile_skipped[c]);
    end
    $display("bench: %0d profiles dropped in partition 0, %0d in the others", dropped_first, dropped_other);
    if (dropped_first == 0) fail("no profile of partition 0 was dropped under overload");
  endtask

  // Corrections (R3): one- and two-tap corrections of either sign from the ring, applied as a rate
  // offset for one epoch that ends at a code period a few samples into the burst; then the top's own
  // corrections with the largest scale

  int unsigned correction_channels[$];
  int correction_phase = 0;
  int correction_count[CHANNELS];
  int phase_records = 0;
  int phase_epoch = -1;
  int one_tap = 0;

  typedef struct {
    int          address;
    logic [63:0] data;
    int unsigned channel;
    logic [7:0]  tag;
    logic [15:0] offset;
    int          kind;
  } ring_job_t;

  ring_job_t ring_jobs[$];

  function automatic void correction_record(int unsigned c, int epoch);
    ring_job_t job;
    int steps[5] = '{-1, -2, 1, 0, 2};
    int step;
    if (correction_phase == 0) begin
      step = steps[correction_count[c] % 5];
      correction_count[c]++;
      if (step == 0) return;
      job.kind = 0;
      job.channel = c;
      job.tag = 8'(epoch + 1);
      job.offset = 16'(step * one_tap);
      job.address = int'(c);
      job.data = correction_word(c % 16, job.tag, model_h.generation[c], job.offset);
      ring_jobs.push_back(job);
    end
    if (epoch != phase_epoch) begin
      phase_epoch = epoch;
      phase_records = 0;
    end
    phase_records++;
    // Every channel has delivered this epoch's record: nothing is in flight, so the registers may change.
    if (phase_records == correction_channels.size() && correction_count[c] >= 6 && correction_phase == 0) begin
      correction_phase = 1;
      job.kind = 1;
      ring_jobs.push_back(job);
    end
  endfunction

  task automatic test_correction();
    longint first_round;
    longint end_m;
    power_up();
    cycles(64);
    set_detector(8'd128, 3'd2);
    set_correction(16'hFFFF, 16'hFFFF, 16'hFFFF, 0);
    set_export(128'h0002_0000_0000_0200_0002_0000_0000_0202);
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 2; k++) begin
        int unsigned c = 16 * p + (k == 0 ? 1 : 9);
        slot_config_t cfg;
        cfg.band = p % 3;
        cfg.coherent_shift = 0;
        cfg.noncoherent_shift = 4;
        cfg.epoch_length = 0;
        cfg.integration_length = 0;
        cfg.code_length = 40;
        cfg.a_short_cycle = 0;
        cfg.a_feedback = 14'h0014;
        cfg.a_output = 4;
        cfg.b_feedback = 14'h001E;
        cfg.b_initial = c % 3 + 1;
        cfg.b_output0 = 4;
        cfg.b_output1 = 15;
        slot_config[c] = cfg;
        channel_carrier[c] = doppler(c);
        channel_code[c] = 4320133;
        correction_channels.push_back(c);
        correction_count[c] = 0;
      end
    end
    // 40 chips at 1.03/8 chip per sample: 311 samples per epoch
    one_tap = 13487;
    start_quiet(correction_channels, first_round);
    for (int b = 0; b < 3; b++) begin
      band_source[b].noise = 1;
    end
    foreach (correction_channels[i]) begin
      int unsigned c = correction_channels[i];
      int b = int'(slot_config[c].band);
      if (c / 16 >= 3) continue;
      band_source[b].add_path(slot_config[c], channel_code[c], 0, (c % 16 == 1) ? 1 : -2, 3, channel_carrier[c], 0);
      band_source[b].add_path(slot_config[c], channel_code[c], 0, (c % 16 == 1) ? 6 : 4, 1, channel_carrier[c], 0);
    end
    start_all_bands(first_round);
    record_hook = HOOK_CORRECTION;
    end_m = (first_round + 85) * ROUND;
    while (next_m() < end_m) begin
      if (ring_jobs.size() > 0) begin
        ring_job_t job = ring_jobs.pop_front();
        if (job.kind == 0) begin
          ring_write_retry(job.address, job.data);
          queue_correction(job.channel, job.tag, job.offset, core_edge);
          if (verbose) $display("correction m %0d round %0d phase %0d: channel %0d tag %0d offset %0d", core_edge - m_base,
                                round_now(), (core_edge - m_base) % ROUND, job.channel, job.tag, $signed(job.offset));
        end else begin
          model_through(round_now());
          set_correction(16'hFFFF, 16'hFFFF, 16'hFFFF, 1);
          $display("bench: corrections from the detector from epoch %0d on", phase_epoch + 1);
        end
      end else begin
        cycles(16);
      end
    end
    record_hook = HOOK_NONE;
    drain(4);
    finish_checks(1);
  endtask

  // Updates racing the prefetch (R4): rate updates tagged with an epoch land at every cycle offset
  // around the burst that ends it; late tags; two updates for one slot

  int unsigned late_channels[$];
  int unsigned double_channels[$];
  int late_steps[6] = '{0, 1, 2, 5, 126, 127};
  int late_count[CHANNELS];

  // Epoch e of every channel in this test ends in this round.
  function automatic longint epoch_end_round(int epoch);
    return prefetch_first_round + 3 + 4 * longint'(epoch);
  endfunction

  function automatic bit is_member(int unsigned list[$], int unsigned c);
    foreach (list[i]) if (list[i] == c) return 1;
    return 0;
  endfunction

  function automatic rate_entry_t make_update(int unsigned c, int tag, int unsigned carrier, int kind, longint start_edge);
    rate_entry_t e;
    e.channel = c;
    e.tag = 8'(tag);
    e.carrier_rate = 24'(carrier);
    e.code_rate = 25'(ONE_CHIP_PER_ROUND);
    e.word = rate_word(c, e.tag, e.carrier_rate, e.code_rate);
    e.kind = kind;
    e.start_edge = start_edge;
    e.group = 0;
    e.offset = 0;
    return e;
  endfunction

  function automatic void prefetch_record(int unsigned c, int epoch);
    longint now_m = core_edge - m_base;
    longint next_burst = epoch_end_round(epoch + 1) * ROUND + 32 * longint'(c % 16);
    // late tags go out only well before the prefetch of the burst that ends the epoch in progress
    if (is_member(late_channels, c) && next_burst - now_m > 400 && epoch < 40) begin
      int d = late_steps[late_count[c] % 6];
      rate_entry_t e;
      late_count[c]++;
      channel_carrier[c] = (channel_carrier[c] + 53) & 24'hFF_FFFF;
      e = make_update(c, (epoch - d) & 255, channel_carrier[c], d == 127 ? RATE_ON_TIME : RATE_RESOLVE, 0);
      e.group = 1;
      e.offset = (epoch + 1) & 255;
      push_rate(e);
    end
  endfunction

  task automatic test_prefetch();
    int unsigned chans[$];
    int unsigned group_slots[2][8][3];
    rate_entry_t plan[$];
    longint first_round;
    int violations = 0;
    int threshold = 1000;
    int highest_on_time = -1000;

    power_up();
    cycles(64);
    set_detector(8'd128, 3'd2);
    set_correction(16'h0, 16'h0, 16'h0, 0);
    set_export(128'h0);
    for (int p = 0; p < 8; p++) begin
      int q = p % 4;
      group_slots[0][p] = '{q, q + 6, q + 12};
      group_slots[1][p] = '{q + 3, q + 9, (q + 15) % 16};
      for (int g = 0; g < 2; g++) for (int k = 0; k < 3; k++) chans.push_back(16 * p + group_slots[g][p][k]);
      late_channels.push_back(16 * p + (q + 1));
      chans.push_back(16 * p + (q + 1));
      if (p < 4) begin
        double_channels.push_back(16 * p + (q + 2));
        chans.push_back(16 * p + (q + 2));
      end
    end
    foreach (chans[i]) begin
      int unsigned c = chans[i];
      slot_config[c] = generic_config(c % 3, c % 10 + 1, 2, 0);
      channel_carrier[c] = doppler(c);
      channel_code[c] = ONE_CHIP_PER_ROUND;
      late_count[c] = 0;
    end
    start_quiet(chans, first_round);
    prefetch_first_round = first_round;
    add_satellites(chans, 0, 3, 3, 2);
    start_all_bands(first_round);

    // the sweep: epochs 1 to 8, every offset from -120 to 71 once
    for (int j = 0; j < 8; j++) begin
      int epoch = j + 1;
      int offsets[$];
      for (int o = -120; o <= 71; o++) if (((o + 120) % 8) == j) offsets.push_back(o);
      for (int p = 0; p < 8; p++) begin
        for (int k = 0; k < 3; k++) begin
          int unsigned c = 16 * p + group_slots[j % 2][p][k];
          int o = offsets[p + 8 * k];
          longint when = m_base + epoch_end_round(epoch) * ROUND + 32 * longint'(c % 16) + longint'(o);
          rate_entry_t e;
          channel_carrier[c] = (channel_carrier[c] + 37 * (j + 1)) & 24'hFF_FFFF;
          e = make_update(c, epoch, channel_carrier[c], RATE_RESOLVE, when);
          e.group = 0;
          plan.push_back(e);
        end
      end
    end
    // two updates for one slot: both well before the prefetch, and both inside the hold window
    foreach (double_channels[i]) begin
      int unsigned c = double_channels[i];
      int epoch = 10;
      int o = i < 2 ? -200 : 10;
      longint when = m_base + epoch_end_round(epoch) * ROUND + 32 * longint'(c % 16) + longint'(o);
      rate_entry_t first_update = make_update(c, epoch, channel_carrier[c] + 4000, RATE_NO_MODEL, when);
      rate_entry_t second_update = make_update(c, epoch, channel_carrier[c] + 90, RATE_RESOLVE, when + 1);
      second_update.group = 0;
      plan.push_back(first_update);
      plan.push_back(second_update);
    end
    plan.sort() with (item.start_edge);
    foreach (plan[i]) push_rate(plan[i]);

    record_hook = HOOK_PREFETCH;
    wait_m(epoch_end_round(12) * ROUND);
    record_hook = HOOK_NONE;
    drain(4);

    // On time before one offset, late from it on: the same for every slot and partition
    foreach (sweep_offset[i]) begin
      if (sweep_late[i] && sweep_offset[i] < threshold) threshold = sweep_offset[i];
      if (!sweep_late[i] && sweep_offset[i] > highest_on_time) highest_on_time = sweep_offset[i];
    end
    foreach (sweep_offset[i]) if (sweep_late[i] != (sweep_offset[i] >= threshold)) violations++;
    $display("bench: %0d swept updates, on time up to offset %0d, late from offset %0d, %0d out of order, %0d late tags checked",
             sweep_offset.size(), highest_on_time, threshold, violations, late_tag_checked);
    if (violations > 0) fail($sformatf("%0d swept updates break the on-time/late order at offset %0d", violations, threshold));
    if (sweep_offset.size() < 190) fail($sformatf("only %0d of the swept updates were resolved", sweep_offset.size()));
    if (threshold == 1000 || highest_on_time == -1000) fail("the sweep did not cross the prefetch window");
    // The bench hands updates to the model by this margin; a later prefetch would make it wrong.
    if (threshold > PREFETCH_MARGIN)
      fail($sformatf("bench: updates still make the boundary %0d cycles after the burst start, beyond the bench's margin of %0d",
                     threshold, PREFETCH_MARGIN));
    if (late_tag_checked < 20) fail($sformatf("only %0d late-tag updates were checked", late_tag_checked));
    finish_checks(1);
  endtask

  // Back-pressure (R5): trk_meas_ready held low for longer than an epoch, then released

  task automatic test_backpressure();
    int unsigned chans[$];
    longint first_round;
    power_up();
    cycles(64);
    set_detector(8'd128, 3'd2);
    set_correction(16'h7000, 16'hE000, 16'hB000, 1);
    set_export(128'hF0F0_0000_0F0F_0000_00FF_0000_0000_FF00 & 128'h8888_8888_8888_8888_8888_8888_8888_8888);
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 4; k++) begin
        int unsigned c = 16 * p + 4 * k + (p % 4);
        slot_config[c] = generic_config((p + k) % 3, c % 10 + 1, 2, 0);
        channel_carrier[c] = doppler(c);
        channel_code[c] = ONE_CHIP_PER_ROUND + 5 * k;
        chans.push_back(c);
      end
    end
    start_quiet(chans, first_round);
    add_satellites(chans, 0, 3, 3, 2);
    start_all_bands(first_round);
    board.drops_allowed = 1;
    rate_pause_percent = 0;

    meas_ready_mode = 1;
    meas_ready_percent = 50;
    rate_bursts(chans, first_round, (first_round + 12) * ROUND);
    meas_ready_mode = 2;
    rate_bursts(chans, first_round, (first_round + 26) * ROUND + 77);
    meas_ready_mode = 3;
    rate_bursts(chans, first_round, (first_round + 34) * ROUND);
    meas_ready_mode = 1;
    meas_ready_percent = 20;
    rate_bursts(chans, first_round, (first_round + 40) * ROUND);
    meas_ready_mode = 0;
    rate_bursts(chans, first_round, (first_round + 46) * ROUND);
    drain(5);
    finish_checks(1);
    if (board.skipped == 0) fail("no record was dropped while trk_meas_ready was low");
  endtask

  // Every 300 cycles, eight rate words back to back, tagged two epochs after the one in progress.
  // Every epoch of these slots is four rounds long, so the bench knows it without the records.
  task automatic rate_bursts(input int unsigned chans[$], input longint first_round, input longint until_m);
    while (next_m() < until_m) begin
      longint epoch_now = (round_now() - first_round) / 4;
      cycles(300);
      if (epoch_now < 0) continue;
      for (int k = 0; k < 8; k++) begin
        int unsigned c = chans[random.below(chans.size())];
        rate_entry_t e;
        channel_carrier[c] = (channel_carrier[c] + random.below(41) - 20) & 24'hFF_FFFF;
        e.channel = c;
        e.tag = 8'(epoch_now + 2);
        e.carrier_rate = 24'(channel_carrier[c]);
        e.code_rate = 25'(channel_code[c]);
        e.word = rate_word(c, e.tag, e.carrier_rate, e.code_rate);
        e.kind = RATE_ON_TIME;
        e.start_edge = 0;
        e.group = 0;
        e.offset = 0;
        push_rate(e);
      end
    end
  endtask

  // Rounds with fewer or more than 32 samples (R6): late first strobes, missing strobes, fast strobes

  task automatic test_samples();
    int unsigned chans[$];
    longint first_round;
    power_up();
    cycles(64);
    set_detector(8'd128, 3'd2);
    set_correction(16'h0, 16'h0, 16'h0, 0);
    set_export(128'h0001_0000_0000_0002_0000_0004_0000_0001);
    for (int p = 0; p < 8; p++) begin
      for (int b = 0; b < 3; b++) begin
        int unsigned c = 16 * p + 5 * b + 1;
        slot_config[c] = generic_config(b, c % 10 + 1, 2, 1);
        channel_carrier[c] = doppler(c);
        channel_code[c] = ONE_CHIP_PER_ROUND + 2000 * b + 13 * p;
        chans.push_back(c);
      end
    end
    start_quiet(chans, first_round);
    add_satellites(chans, 0, 3, 3, 2);

    // late first strobes, different on each band
    start_band(0, (first_round - 1) * ROUND + 100, 16);
    start_band(1, (first_round - 1) * ROUND + 333, 16);
    start_band(2, first_round * ROUND + 190, 16);
    wait_m((first_round + 9) * ROUND + 40);

    // a missing strobe on band 1, two on band 0
    strobe_skip[1] = strobe_next[1] + 16;
    wait_m((first_round + 11) * ROUND + 300);
    strobe_skip[0] = strobe_next[0];
    wait_m((first_round + 11) * ROUND + 340);
    strobe_skip[0] = strobe_next[0];
    wait_m((first_round + 14) * ROUND);

    // strobes faster than one in 16 cycles without and with a buffer overrun
    strobe_period[0] = 12;
    wait_m((first_round + 15) * ROUND + 100);
    strobe_period[0] = 16;
    strobe_period[2] = 4;
    wait_m((first_round + 17) * ROUND + 250);
    strobe_period[2] = 16;
    strobe_period[1] = 7;
    wait_m((first_round + 18) * ROUND + 30);
    strobe_period[1] = 16;
    wait_m((first_round + 26) * ROUND);

    // a band that stops and starts again
    strobe_on[1] = 0;
    wait_m((first_round + 29) * ROUND + 5);
    start_band(1, next_m() + 3, 16);
    wait_m((first_round + 38) * ROUND);
    drain(4);
    finish_checks(1);
    if (board.overrun_records == 0) fail("no record carried the buffer-overrun flag");
  endtask

  // Slot control with the neighbours running: in partition 0, restarts of running slots, enables of
  // idle ones, a disable that lasts longer than an integration, a reconfiguration before the slot has
  // stopped, and a disable followed at once by an enable. Partition 5 then runs the same events.

  task automatic slot_configure(input int unsigned c, input int unsigned band, input int unsigned variant);
    slot_config[c] = generic_config(band, c % 10 + 1 + variant, 1, 1);
    slot_config[c].coherent_shift = variant % 3;
    slot_config[c].noncoherent_shift = 1 + variant % 2;
    channel_carrier[c] = doppler(c + variant);
    channel_code[c] = ONE_CHIP_PER_ROUND + 211 * (c % 7) + 97 * variant;
  endtask

  task automatic test_slots();
    int unsigned chans[$];
    int unsigned idle[$];
    longint first_round;
    power_up();
    cycles(64);
    set_detector(8'd128, 3'd2);
    set_correction(16'h0, 16'h0, 16'h0, 0);
    set_export(128'h0000_0000_0000_0000_0000_0000_0000_8421);
    foreach (slots_partitions[i]) begin
      for (int s = 0; s < 16; s++) begin
        int unsigned c = 16 * slots_partitions[i] + s;
        slot_configure(c, (s / 2) % 3, 0);
        if (s < 14) chans.push_back(c);
        else idle.push_back(c);
      end
    end
    foreach (idle[i]) configure_channel(idle[i], slot_config[idle[i]]);
    start_quiet(chans, first_round);
    add_satellites(chans, 0, 3, 3, 2);
    start_all_bands(first_round);
    wait_m((first_round + 3) * ROUND);

    foreach (slots_partitions[i]) begin
      int unsigned p = 16 * slots_partitions[i];
      // restart of a running slot, and enable of an idle one
      enable_windowed(p + 5, 24'(channel_carrier[p + 5] + 3), 25'(channel_code[p + 5] + 40));
      enable_windowed(p + 14, 24'(channel_carrier[p + 14]), 25'(channel_code[p + 14]));
      // a disable, then a new configuration before the slot has stopped
      disable_windowed(p + 9);
      slot_configure(p + 9, 2, 1);
      configure_channel(p + 9, slot_config[p + 9]);
      // disable and enable again at the next burst
      disable_windowed(p);
      enable_windowed(p, 24'(channel_carrier[p]), 25'(channel_code[p]));
    end
    // Slot 9 stays stopped for longer than an integration.
    wait_m((round_now() + 8) * ROUND);
    foreach (slots_partitions[i]) begin
      int unsigned p = 16 * slots_partitions[i];
      enable_windowed(p + 9, 24'(channel_carrier[p + 9]), 25'(channel_code[p + 9]));
      enable_windowed(p + 15, 24'(channel_carrier[p + 15]), 25'(channel_code[p + 15]));
      enable_windowed(p + 14, 24'(channel_carrier[p + 14] + 9), 25'(channel_code[p + 14]));
      disable_windowed(p + 13);
    end
    wait_m((round_now() + 10) * ROUND);
    drain(4);
    finish_checks(1);
  endtask

  // A full sample buffer: at the start of every other round exactly 64 samples wait on each band,
  // with no strobe until the bursts of the band's slots have read them, so the oldest waiting sample
  // sits in the entry that the next sample will take, and the noise on smp_data between strobes must
  // not reach it. Each round in between overruns, which moves the read position by an odd step, so
  // the oldest sample of the full rounds visits every entry. At the end, band 0 has a strobe at every
  // edge, so that 512 samples wait at each round start.

  int unsigned slots_partitions[2] = '{0, 5};
  int buffer_checks = 64;
  int buffer_fill = 64;
  int unsigned partitions_of_buffer[2] = '{0, 5};

  task automatic test_buffer();
    int unsigned chans[$];
    longint first_round;
    int step[3] = '{33, 35, 37};
    power_up();
    cycles(64);
    set_detector(8'd128, 3'd2);
    set_correction(16'h0, 16'h0, 16'h0, 0);
    set_export(128'h0000_0000_0000_0000_0000_0000_0000_0007);
    // Band b runs in slot b of partitions 0 and 5: a three-chip code at four chips a round ends an
    // epoch, and an integration, in every burst of 32 samples.
    foreach (partitions_of_buffer[i]) begin
      for (int b = 0; b < 3; b++) begin
        int unsigned c = 16 * partitions_of_buffer[i] + b;
        slot_config_t cfg = generic_config(b, c % 10 + 1, 0, 0);
        cfg.code_length = 3;
        cfg.coherent_shift = 0;
        cfg.noncoherent_shift = 0;
        slot_config[c] = cfg;
        channel_carrier[c] = doppler(c);
        channel_code[c] = 4 * ONE_CHIP_PER_ROUND;
        chans.push_back(c);
      end
    end
    start_quiet(chans, first_round);
    add_satellites(chans, 0, 1, 4, 2);

    // The round before the first full one brings 64 samples, and each full round r brings `step`
    // samples after the bursts (an overrun at r + 1) and r + 1 brings 64.
    for (int b = 0; b < 3; b++) begin
      plan_spread(b, (first_round - 1) * ROUND + b, buffer_fill, ROUND - 8);
      for (int j = 0; j < buffer_checks; j++) begin
        longint full = first_round + 2 * longint'(j);
        int count = step[b];
        // one step of 64 samples, so that 96 wait
        if (b == 1 && j == 5) count = buffer_fill;
        plan_spread(b, full * ROUND + 128 + b, count, 380);
        plan_spread(b, (full + 1) * ROUND + b, buffer_fill, ROUND - 8);
      end
      plan_on[b] = 1;
    end
    wait_m((first_round + 2 * buffer_checks) * ROUND);

    // a strobe at every edge
    for (int b = 0; b < 3; b++) plan_on[b] = 0;
    start_band(0, next_m() + 1, 1);
    wait_m((first_round + 2 * buffer_checks + 3) * ROUND);
    drain(4);
    finish_checks(1);
  endtask

  // Full-scale input (R7): coherent and noncoherent saturation with and without shifts

  task automatic test_clip();
    int unsigned chans[$];
    longint first_round;
    slot_config_t base;
    power_up();
    cycles(64);
    set_detector(8'd255, 3'd7);
    set_correction(16'hFFFF, 16'hFFFF, 16'hFFFF, 1);
    set_export(128'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF_FFFF_FFFF);

    // 167 chips at 1/8 chip per sample: 1336 samples an epoch, close to the coherent limit
    base.band = 0;
    base.coherent_shift = 0;
    base.noncoherent_shift = 0;
    base.epoch_length = 0;
    base.integration_length = 2;
    base.code_length = 167;
    base.a_short_cycle = 0;
    base.a_feedback = 14'h0048;
    base.a_output = 6;
    base.b_feedback = 14'h0;
    base.b_initial = 14'h0;
    base.b_output0 = 14;
    base.b_output1 = 15;
    // Band 0 carries a 167-chip code, whose sums reach about 30000 in an epoch: three epochs
    // saturate the noncoherent sums. Band 1 carries the same code over 200 chips, which saturates
    // the coherent sums within one epoch.
    for (int p = 0; p < 8; p++) begin
      int unsigned c = 16 * p + 2;
      slot_config_t cfg = base;
      case (p)
        0: ;
        1: cfg.coherent_shift = 2;
        2: cfg.noncoherent_shift = 1;
        3: begin cfg.coherent_shift = 4; cfg.noncoherent_shift = 7; cfg.integration_length = 0; end
        4: begin cfg.band = 1; cfg.code_length = 200; cfg.integration_length = 0; end
        5: begin cfg.band = 1; cfg.code_length = 200; cfg.integration_length = 0; cfg.coherent_shift = 1; end
        6: begin cfg.band = 1; cfg.code_length = 200; cfg.integration_length = 1; end
        default: cfg.integration_length = 1;
      endcase
      slot_config[c] = cfg;
      channel_carrier[c] = 0;
      channel_code[c] = 1 << 22;
      chans.push_back(c);
    end
    // Register B held at all ones inverts every chip, so that the 200-chip signal saturates this
    // slot's coherent sums at the positive limit.
    begin
      slot_config_t cfg = base;
      cfg.band = 1;
      cfg.code_length = 200;
      cfg.integration_length = 0;
      cfg.b_feedback = 1;
      cfg.b_initial = 14'h3FFF;
      cfg.b_output0 = 0;
      slot_config[3] = cfg;
      channel_carrier[3] = 0;
      channel_code[3] = 1 << 22;
      chans.push_back(3);
    end
    start_quiet(chans, first_round);
    band_source[0].noise = 0;
    band_source[0].add_path(base, 1 << 22, 0, 2, 40, 0, 32'h20_0000);
    // Band 1 at 225 degrees, so that its sums saturate at the negative limit.
    base.code_length = 200;
    band_source[1].noise = 0;
    band_source[1].add_path(base, 1 << 22, 0, 2, 40, 0, 32'hA0_0000);
    start_band(0, (first_round - 1) * ROUND + 3, 16);
    start_band(1, (first_round - 1) * ROUND + 9, 16);
    wait_m((first_round + 128) * ROUND);
    drain(4);
    finish_checks(1);
  endtask

  // Directed runs: slots reassigned with updates on their way, the readout against the fold,
  // ring writes against a held update link, and two rate updates for one boundary

  localparam int unsigned FOUR_CHIPS_PER_ROUND = 4 * ONE_CHIP_PER_ROUND;

  // Edge m at which slot k's burst of round r loads its context (L, with c = m - 2)
  function automatic longint burst_m(longint round, int unsigned slot);
    return longint'(ROUND) * round + 8 + 32 * longint'(slot % 16) + 2;
  endfunction

  function automatic rate_entry_t rate_entry(int unsigned c, int tag, int unsigned carrier, int unsigned code, int kind,
                                             longint start_edge);
    rate_entry_t e;
    e.channel = c;
    e.tag = 8'(tag);
    e.carrier_rate = 24'(carrier);
    e.code_rate = 25'(code);
    e.word = rate_word(c, e.tag, e.carrier_rate, e.code_rate);
    e.kind = kind;
    e.start_edge = start_edge;
    e.group = 0;
    e.offset = 0;
    return e;
  endfunction

  // A later write answered ok shows that the dispatcher has taken every earlier one. It rewrites
  // the detector settings unchanged.
  task automatic confirm_taken();
    ring_write_retry('h102, 64'({model_h.spacing[2:0], model_h.threshold_fraction[7:0]}));
  endtask

  // Wait until the slot's current use is in epoch `epoch`, from its records
  task automatic wait_epoch(input int unsigned channel, input int epoch);
    longint limit = core_edge + 40 * ROUND;
    while (!(last_record_edge[channel] > run_start_edge && last_record_generation[channel] == int'(model_h.generation[channel])
             && last_record_epoch[channel] + 1 >= epoch) && core_edge < limit)
      @(negedge core_clk);
    if (core_edge >= limit) fail($sformatf("channel %0d did not reach epoch %0d", channel, epoch));
  endtask

  // Slot generations: a slot with an integration of one epoch and corrections on is reassigned
  // twice while a correction, a rate update and profiles of its earlier use are on their way.
  // The first time it is disabled, given another code and enabled again. The second time it
  // is restarted during its burst, with the update link held and rate updates for it waiting in
  // the rate FIFO, so that the profile of that burst finishes before the new use starts.

  int unsigned generation_target = 37;
  int generation_records[4] = '{0, 0, 0, 0};
  int generation_corrections[4] = '{0, 0, 0, 0};

  function automatic void generation_record(int unsigned c, dut_record_t r);
    int generation_value = int'(r.words[0][47:46]);
    if (c != generation_target) return;
    generation_records[generation_value]++;
    if (r.words[1][24]) generation_corrections[generation_value]++;
  endfunction

  // A correction from the ring that the partition must discard: its generation is not the
  // slot's. Its tag has ended, so were it written, it would apply at the next boundary with
  // the late flag and a large offset. It goes out a little after a record of the slot, so that
  // it lands after the correction that the top computed from that profile.
  task automatic stale_correction(input int unsigned c, input int unsigned generation_value);
    int epoch;
    wait_record(c);
    epoch = last_record_epoch[c] + 1;
    cycles(100);
    ring_write_retry(c, correction_word(c % 16, 8'(epoch - 10), generation_value, 16'h7FFF));
  endtask

  task automatic test_generation();
    int unsigned target = generation_target;
    int unsigned hold = target - 1;
    int unsigned chans[$] = '{target - 1, target, target + 1};
    longint first_round;
    longint reassign_round;
    longint hold_m;
    longint target_m;
    bit ok;
    rate_entry_t e;

    power_up();
    cycles(64);
    set_detector(8'd128, 3'd2);
    set_correction(16'h4000, 16'h4000, 16'h4000, 1);
    set_export(128'(1) << target);
    foreach (chans[i]) begin
      int unsigned c = chans[i];
      slot_config[c] = generic_config(0, c % 10 + 1, 2, 0);
      channel_carrier[c] = doppler(c);
      channel_code[c] = FOUR_CHIPS_PER_ROUND + 7 * c;
    end
    start_quiet(chans, first_round);
    add_satellites(chans, 0, 3, 3, 2);
    start_all_bands(first_round);
    record_hook = HOOK_GENERATION;

    // first use, generation 1: a correction of generation 0, and a rate update tagged so that
    // it would apply late at the first boundary of a new use
    wait_epoch(target, 4);
    stale_correction(target, 0);
    e = rate_entry(target, 131, channel_carrier[target] + 24'h12345, channel_code[target] + 3000, RATE_NO_MODEL, 0);
    push_rate(e);

    // disabled after its burst, given another code and enabled after the next one
    disable_windowed(target);
    slot_config[target] = generic_config(0, target % 10 + 4, 2, 0);
    configure_channel(target, slot_config[target]);
    channel_carrier[target] = doppler(target + 5);
    channel_code[target] = FOUR_CHIPS_PER_ROUND + 11;
    enable_windowed(target, 24'(channel_carrier[target]), 25'(channel_code[target]));
    confirm_taken();

    // second use, generation 2: a correction of generation 1
    wait_epoch(target, 3);
    stale_correction(target, 1);
    wait_epoch(target, 6);

    // Pending at the restart: a correction of generation 2 and a rate update, both with tags
    // that the new use's first boundary would take as ended. The correction goes out after the
    // one that the top computes from the last profile before the restart.
    wait_record(target);
    reassign_round = round_now() + 1;
    ring_write_retry(target, correction_word(target % 16, 8'd130, 2, 16'h2000));
    e = rate_entry(target, 131, channel_carrier[target] + 24'h23456, channel_code[target] + 5000, RATE_NO_MODEL, 0);
    push_rate(e);
    if (next_m() > burst_m(reassign_round, hold % 16) - 80) fail("bench: the pending updates went out too late for the restart");

    // Two rate words for the hold slot inside its window wait in the partition's hold and
    // input registers until the write-back. Three rate words for the target follow: one waits
    // in the link's register slice, one in the dispatcher's issue register and one in the rate
    // FIFO. The restart's ring write reaches the dispatcher while the link is held. It passes
    // when the link frees, which discards the rate word still in the FIFO, and the target's
    // partition accepts it during the target's burst, whose profile is then dropped.
    hold_m = burst_m(reassign_round, hold % 16);
    target_m = burst_m(reassign_round, target % 16);
    for (int k = 0; k < 2; k++) begin
      e = rate_entry(hold, last_record_epoch[hold] + 100, channel_carrier[hold], channel_code[hold], RATE_NO_MODEL,
                     m_base + hold_m - 2 + k);
      push_rate(e);
    end
    for (int k = 0; k < 3; k++) begin
      e = rate_entry(target, 131, channel_carrier[target] + 24'h34567 + k, channel_code[target] + 7000, RATE_NO_MODEL,
                     m_base + hold_m + k);
      push_rate(e);
    end
    wait_m(hold_m - 30);
    channel_carrier[target] = channel_carrier[target] + 5;
    channel_code[target] = channel_code[target] + 40;
    ring_write(target, enable_word(target % 16, 1, 24'(channel_carrier[target]), 25'(channel_code[target])), ok);
    if (!ok) fail("bench: the restart's ring write was refused");
    model_h.enable(target, 24'(channel_carrier[target]), 25'(channel_code[target]), 32'(reassign_round + 1),
                   target_m + 60, target_m + 60);
    board.channel_start(target, 0, reassign_round + 1);
    confirm_taken();

    // third use, generation 3: a correction of generation 2
    wait_epoch(target, 2);
    stale_correction(target, 2);
    wait_epoch(target, 6);
    record_hook = HOOK_NONE;
    drain(2);
    finish_checks(1);

    $display("bench: generation records per generation %0d/%0d/%0d/%0d, with a correction sent %0d/%0d/%0d/%0d",
             generation_records[0], generation_records[1], generation_records[2], generation_records[3],
             generation_corrections[0], generation_corrections[1], generation_corrections[2], generation_corrections[3]);
    for (int g = 1; g < 4; g++) begin
      if (generation_records[g] < 2) fail($sformatf("only %0d records of generation %0d", generation_records[g], g));
      if (g < 3 && generation_corrections[g] == 0) fail($sformatf("no record of generation %0d sent a correction", g));
    end
    if (generation_records[0] != 0) fail("a record carried generation 0, which no enabled use has");
    if (model_h.enable_drops == 0) fail("the restart dropped no profile that its slot finished before it started");
  endtask

  // Offset at a restart: a slot starts with the offset 0 (specification, Slot control and
  // updates), even where its previous use stopped in the epoch that a correction acts on, with
  // the correction's offset still in the slot's state entry. The slot's epochs are four bursts
  // long, so three bursts of the new use's first epoch follow its first one. Were the old offset
  // used in them, the code would run 3/32 chip ahead from then on, and every later time tag and
  // profile of the slot would differ from the model's. A second slot runs beside it.

  int unsigned restart_offset_target = 70;
  int restart_offset_records[4] = '{0, 0, 0, 0};

  function automatic void restart_offset_record(int unsigned c, dut_record_t r);
    if (c == restart_offset_target) restart_offset_records[r.words[0][47:46]]++;
  endfunction

  task automatic test_restart_offset();
    int unsigned target = restart_offset_target;
    int unsigned chans[$] = '{target, target + 1};
    int unsigned generation_before;
    int unsigned generation_after;
    longint first_round;
    int epoch;

    power_up();
    cycles(64);
    set_detector(8'd128, 3'd2);
    set_correction(16'h4000, 16'h4000, 16'h4000, 0);
    set_export(128'(3) << target);
    foreach (chans[i]) begin
      int unsigned c = chans[i];
      slot_config[c] = generic_config(0, c % 10 + 1, 2, 0);
      channel_carrier[c] = doppler(c);
      channel_code[c] = ONE_CHIP_PER_ROUND + 9 * c;
    end
    start_quiet(chans, first_round);
    add_satellites(chans, 0, 2, 3, 2);
    start_all_bands(first_round);
    for (int g = 0; g < 4; g++) restart_offset_records[g] = 0;
    record_hook = HOOK_RESTART_OFFSET;

    // A correction tagged with the epoch in progress sets the offset of the next epoch.
    wait_record(target);
    epoch = last_record_epoch[target] + 1;
    ring_write_retry(target, correction_word(target % 16, 8'(epoch), model_h.generation[target], 16'h7FFF));
    queue_correction(target, 8'(epoch), 16'h7FFF, core_edge);
    wait_epoch(target, epoch + 1);

    // Disabled in the epoch that the offset acts on. Once the model has passed the stop, its
    // slot must hold the offset: otherwise the program did not set up what it tests.
    generation_before = model_h.generation[target];
    disable_windowed(target);
    cycles(3 * ROUND);
    if (model_h.slot_code_offset(target) != 32767)
      fail($sformatf("bench: channel %0d stopped with the offset %0d, not the correction's 32767", target,
                     model_h.slot_code_offset(target)));

    // The new use, on another code rate
    channel_code[target] = ONE_CHIP_PER_ROUND + 4 * target;
    enable_windowed(target, 24'(channel_carrier[target]), 25'(channel_code[target]));
    confirm_taken();
    generation_after = model_h.generation[target];
    if (generation_after == generation_before) fail("bench: the enable did not move the slot's generation");
    wait_epoch(target, 4);
    record_hook = HOOK_NONE;
    drain(2);
    finish_checks(1);

    // The new use's records, each compared with the model by the checks above
    $display("bench: restart_offset records of channel %0d: %0d of the first use, %0d of the new use", target,
             restart_offset_records[generation_before], restart_offset_records[generation_after]);
    if (restart_offset_records[generation_after] < 3)
      fail($sformatf("only %0d records of channel %0d's new use", restart_offset_records[generation_after], target));
  endtask

  // Readout against the fold: all 16 slots of four partitions end an integration of one epoch
  // in every burst, so every partition folds back to back and finishes a profile every 32
  // cycles. The collector serves the four partitions in turn at the detector's pace, so each
  // queue stays nearly full, and its head is copied out just before its slot's next fold or
  // dropped. Every record must be whole and match the model's powers.

  int unsigned readout_partitions[4] = '{1, 3, 5, 7};

  typedef struct {
    int unsigned channel;
    longint      tag;
    longint      first_edge;
  } readout_entry_t;

  readout_entry_t readout_log[$];

  function automatic void readout_record(int unsigned c, dut_record_t r);
    readout_entry_t entry;
    entry.channel = c;
    entry.tag = record_tag(r.words[0]);
    entry.first_edge = r.first_edge;
    readout_log.push_back(entry);
  endfunction

  task automatic test_readout_fold();
    int unsigned chans[$];
    logic [127:0] export_mask = '0;
    longint first_round;
    longint latency = FAR;
    longint slack_least = FAR;
    int close = 0;
    int dropped = 0;
    power_up();
    cycles(64);
    set_detector(8'd128, 3'd2);
    set_correction(16'h0, 16'h0, 16'h0, 0);
    // a two-chip code at two chips a round
    foreach (readout_partitions[i]) begin
      for (int s = 0; s < 16; s++) begin
        int unsigned c = 16 * readout_partitions[i] + s;
        slot_config_t cfg = two_chip_config(1);
        cfg.noncoherent_shift = s % 4;
        slot_config[c] = cfg;
        channel_carrier[c] = doppler(c);
        channel_code[c] = 2 * ONE_CHIP_PER_ROUND + 13 * s;
        chans.push_back(c);
        export_mask[c] = 1;
      end
    end
    set_export(export_mask);
    start_quiet(chans, first_round);
    add_satellites(chans, 0, 3, 3, 2);
    start_all_bands(first_round);
    board.profile_drops_allowed = 1;
    record_hook = HOOK_READOUT;
    wait_m((first_round + 12) * ROUND);
    record_hook = HOOK_NONE;
    drain(3);
    finish_checks(1);

    // The shortest time from a profile's queueing to its record is that of a profile that did
    // not wait. Taking it from every record's arrival gives when each header left, and its
    // slack to the next fold of the same slot, which starts at T + 3 of its next burst.
    foreach (readout_log[i]) begin
      int b = int'(slot_config[readout_log[i].channel].band);
      int r = consumed_round(b, readout_log[i].tag);
      longint finished = m_base + burst_m(r, readout_log[i].channel) + 34 + 40;
      if (r >= 0 && readout_log[i].first_edge - finished < latency) latency = readout_log[i].first_edge - finished;
    end
    foreach (readout_log[i]) begin
      int b = int'(slot_config[readout_log[i].channel].band);
      int r = consumed_round(b, readout_log[i].tag);
      longint next_fold = m_base + burst_m(r + 1, readout_log[i].channel) + 34 + 3;
      longint slack = next_fold - (readout_log[i].first_edge - latency);
      if (r < 0) continue;
      if (slack < slack_least) slack_least = slack;
      if (slack < 32) close++;
    end
    foreach (chans[i]) dropped += int'(board.profile_skipped[chans[i]]);
    $display("bench: readout %0d records, %0d profiles dropped, %0d headers left within 32 cycles of the next fold of their slot (least %0d cycles), estimated from a shortest latency of %0d cycles",
             readout_log.size(), dropped, close, slack_least, latency);
    if (dropped == 0) fail("no profile was dropped, so the readout never met the fold");
    if (close < 8) fail($sformatf("only %0d headers left within 32 cycles of the next fold of their slot", close));
  endtask

  // A restart in the middle of a full readout queue. The 16 slots of partition 7 end an
  // integration of one epoch in the same round, every fourth round, while three slots in each of
  // five other partitions end one every round. The collector serves the six links in turn, so
  // partition 7 gets every sixth profile slot of the detector, its first batch is still draining
  // when the second begins, and in the second batch all 16 slots have a profile queued before
  // the next one is copied. A restart of slot 6 lands then and takes its profile out of the
  // middle of the full queue. The other partitions stop a little later, and partition 7 drains
  // every other profile before its slots' next fold: the run allows no dropped profile.

  localparam int unsigned QUEUE_PARTITION = 7;
  localparam int unsigned QUEUE_SLOT = 6;

  // The restart's write goes out QUEUE_LEAD edges before it is to land at round phase
  // QUEUE_LANDING, in the middle of the time the queue is full. In run
  // test=generation,readout_queue that is phase 51 to 151, and the write lands at phase 94.
  localparam int QUEUE_LEAD = 69;
  localparam int QUEUE_LANDING = 100;

  int unsigned queue_others[5] = '{1, 2, 3, 4, 5};

  task automatic test_readout_queue();
    int unsigned chans[$];
    int unsigned restarted = 16 * QUEUE_PARTITION + QUEUE_SLOT;
    longint first_round;
    longint batch_round;
    longint issued;
    longint latency = FAR;
    longint ahead_edge = 0;
    bit ahead_found = 0;
    longint landing;
    longint full_from;
    bit ok;
    power_up();
    cycles(64);
    set_detector(8'd128, 3'd2);
    set_correction(16'h0, 16'h0, 16'h0, 0);
    set_export(128'hFFFF << (16 * QUEUE_PARTITION));
    // Two-chip codes: at half a chip a round an epoch takes four rounds, at two chips one round.
    for (int s = 0; s < 16; s++) begin
      int unsigned c = 16 * QUEUE_PARTITION + s;
      slot_config[c] = two_chip_config(1);
      channel_carrier[c] = doppler(c);
      channel_code[c] = ONE_CHIP_PER_ROUND / 2 + 13 * s;
      chans.push_back(c);
    end
    foreach (queue_others[i]) begin
      for (int s = 0; s < 3; s++) begin
        int unsigned c = 16 * queue_others[i] + s;
        slot_config[c] = two_chip_config(2);
        channel_carrier[c] = doppler(c);
        channel_code[c] = 2 * ONE_CHIP_PER_ROUND + 13 * s;
        chans.push_back(c);
      end
    end
    start_quiet(chans, first_round);
    add_satellites(chans, 0, 3, 3, 2);
    start_all_bands(first_round);

    // the restart, before the slot's prefetch in the round after the second batch
    readout_log.delete();
    record_hook = HOOK_READOUT;
    batch_round = first_round + 7;
    wait_m((batch_round + 1) * ROUND + QUEUE_LANDING - QUEUE_LEAD);
    issued = next_m();
    ring_write(restarted, enable_word(QUEUE_SLOT, 1, 24'(channel_carrier[restarted]), 25'(channel_code[restarted])), ok);
    if (!ok) fail("bench: the restart's ring write was refused");
    model_h.enable(restarted, 24'(channel_carrier[restarted]), 25'(channel_code[restarted]), 32'(batch_round + 1),
                   issued - header_wait);
    board.channel_start(restarted, slot_config[restarted].band, batch_round + 1);

    // The other partitions stop after their bursts of the next round.
    wait_m((batch_round + 2) * ROUND);
    strobe_on[2] = 0;
    wait_m((batch_round + 4) * ROUND);
    drain(1);
    record_hook = HOOK_NONE;
    finish_checks(1);
    if (board.optional_dropped != 1 || board.optional_sent != 0)
      fail($sformatf("the restart met %0d queued profiles of its slot, expected 1", board.optional_dropped));

    // The shortest time from a profile's queueing to its record bounds the time from a header's
    // transfer to its record. The batch's first profile was copied once the header of the
    // profile ahead of it had been taken, and the restart must land before, once the batch's
    // last profile is queued.
    foreach (readout_log[i]) begin
      int unsigned c = readout_log[i].channel;
      int r = consumed_round(int'(slot_config[c].band), readout_log[i].tag);
      if (c / 16 != QUEUE_PARTITION || r < 0) continue;
      if (readout_log[i].first_edge - m_base - model_h.finish_edge(c, r) < latency)
        latency = readout_log[i].first_edge - m_base - model_h.finish_edge(c, r);
      if (c % 16 == 0 && r == batch_round) ahead_found = 1;
      if (!ahead_found) ahead_edge = readout_log[i].first_edge - m_base;
    end
    landing = issued + QUEUE_LEAD;
    full_from = model_h.finish_edge(16 * QUEUE_PARTITION + 15, batch_round);
    $display("bench: readout queue: full from m %0d, restart landing near m %0d, first profile copied after m %0d",
             full_from, landing, ahead_edge - latency);
    if (landing <= full_from || ahead_edge - latency <= landing)
      fail("the restart did not land while the queue of partition 7 was full");
  endtask

  // Ring writes against a held update link. A slot of partition 3 takes four rate words inside
  // its prefetch window: the first waits in the hold register and the second in the partition's
  // input register until the write-back, and the other two fill the link's register slice and
  // the dispatcher's issue register, so that the dispatcher can take no ring word until then.
  // Every other ring write is placed so that it reaches the core at one of five offsets into
  // such a hold, and the next write follows it one or two ring cycles closer than a write that
  // meets no hold is answered ok, so that it meets the held write on its way. The writes are
  // configuration words to an enabled channel (refused and counted), lane 0 of a disabled
  // channel (its last value shows once it is enabled) and restarts of a running channel (each
  // one counts in its generation). Each write answered ok must take effect once and each one
  // answered with an error not at all.

  // Core edges from a ring packet's first word to the core side of the node, for placing the
  // writes against the holds. The five offsets cover a wide error in this figure.
  localparam int RING_TO_CORE = 46;

  task automatic test_ring_hold();
    int unsigned refused_channel = 50;
    int unsigned lane_channel = 52;
    int unsigned restart_channel = 61;
    int unsigned chans[$];
    longint first_round;
    longint stream_end;
    int quiet_gap = 0;
    int hold_errors = 0;
    int quiet_errors = 0;
    int hold_oks = 0;
    int holds = 0;
    int restarts = 0;
    int lane_writes = 0;
    int op;
    logic [63:0] back;
    power_up();
    cycles(64);
    header_wait = 100;
    set_detector(8'd128, 3'd2);
    set_correction(16'h0, 16'h0, 16'h0, 0);
    set_export((128'(1) << restart_channel) | (128'(1) << lane_channel));
    for (int slot = 0; slot < 16; slot++) begin
      int unsigned c = 48 + slot;
      slot_config[c] = generic_config(0, c % 10 + 1, 2, 0);
      channel_carrier[c] = doppler(c);
      channel_code[c] = FOUR_CHIPS_PER_ROUND + 5 * c;
      if (c != lane_channel) chans.push_back(c);
    end
    configure_channel(lane_channel, slot_config[lane_channel]);
    start_quiet(chans, first_round);
    add_satellites(chans, 0, 3, 3, 2);
    start_all_bands(first_round);
    wait_m((first_round + 3) * ROUND);

    // Closest spacing at which a write that meets no hold is answered ok: three pairs of
    // refused configuration words for each gap, as the crossing's timing moves a little with
    // the phase of the two clocks
    for (int gap = 2; gap <= 12 && quiet_gap == 0; gap++) begin
      int second_ok = 0;
      for (int pair = 0; pair < 3; pair++) begin
        repeat (12 + pair) @(negedge ring_clk);
        ring_packet(RING_NODE, 0, refused_channel, refused_word(refused_channel), 5, gap, op, back);
        if (op == 2) expected_refused++;
        else fail("a ring write after an idle ring was refused");
        ring_packet(RING_NODE, 0, refused_channel, refused_word(refused_channel), 5, 6, op, back);
        if (op == 2) begin
          expected_refused++;
          second_ok++;
        end
      end
      if (second_ok == 3) quiet_gap = gap;
    end
    if (quiet_gap == 0) fail("every second write of a close pair was refused");

    // Five rounds of writes
    stream_end = (round_now() + 6) * ROUND;
    for (int k = 0; next_m() < stream_end; k++) begin
      longint now_m;
      longint phase;
      logic [63:0] word;
      int address;
      int kind;

      // A placed write waits for the ring edge at which it reaches the core at its offset into
      // the window of a slot that is free for a hold.
      if (k % 2 == 0) begin
        int offset = 6 + 8 * ((k / 2) % 5);
        int unsigned slot = 0;
        bit placed = 0;
        while (!placed) begin
          @(negedge ring_clk);
          for (int candidate = 0; candidate < 2 && !placed; candidate++) begin
            longint lead = next_m() + RING_TO_CORE - offset;
            longint round_of = (lead - burst_m(0, 0)) / ROUND;
            slot = 32'(((lead - burst_m(0, 0)) % ROUND) / 32 + candidate) % 16;
            if (slot == refused_channel % 16 || slot == lane_channel % 16 || slot == restart_channel % 16) continue;
            if (slot == 0 && candidate == 1) round_of++;
            if (burst_m(round_of, slot) >= lead - 5 && burst_m(round_of, slot) < lead + 6) begin
              for (int w = 0; w < 4; w++) begin
                push_rate(rate_entry(48 + slot, last_record_epoch[48 + slot] + 100, channel_carrier[48 + slot],
                                     channel_code[48 + slot], RATE_NO_MODEL, m_base + burst_m(round_of, slot) - 2 + w));
              end
              placed = 1;
              holds++;
            end
          end
        end
        ring.start_now = 1;
      end

      // restarts only where they land after the slot's burst and before its next prefetch
      now_m = next_m();
      phase = ((now_m - burst_m(0, restart_channel)) % ROUND + ROUND) % ROUND;
      if (phase >= 180 && phase < 330) kind = 2;
      else kind = k % 3 == 0 ? 0 : 1;
      case (kind)
        0: begin
          address = int'(refused_channel);
          word = refused_word(refused_channel);
        end
        1: begin
          slot_config_t variant = slot_config[lane_channel];
          variant.coherent_shift = (lane_writes + 1) % 5;
          variant.noncoherent_shift = (lane_writes * 3 + 2) % 8;
          address = int'(lane_channel);
          word = config_word(lane_channel % 16, 0, pack_config(variant)[45:0]);
        end
        default: begin
          address = int'(restart_channel);
          word = enable_word(restart_channel % 16, 1, 24'(channel_carrier[restart_channel] + 11 * (restarts + 1)),
                             25'(channel_code[restart_channel]));
        end
      endcase
      ring_packet(RING_NODE, 0, address, word, 5, quiet_gap > 2 ? quiet_gap - 1 - (k / 2) % 2 : 1, op, back);
      if (op != 2) begin
        if (k % 2 == 1) hold_errors++;
        else quiet_errors++;
        continue;
      end
      hold_oks++;
      case (kind)
        0: expected_refused++;
        1: begin
          slot_config[lane_channel].coherent_shift = (lane_writes + 1) % 5;
          slot_config[lane_channel].noncoherent_shift = (lane_writes * 3 + 2) % 8;
          slot_written[lane_channel][45:0] = word[45:0];
          model_h.configure(lane_channel, pack_config(slot_config[lane_channel]));
          lane_writes++;
        end
        default: begin
          longint restart_round = (now_m - burst_m(0, restart_channel)) / ROUND + 1;
          restarts++;
          channel_carrier[restart_channel] = channel_carrier[restart_channel] + 11 * restarts;
          model_h.enable(restart_channel, 24'(channel_carrier[restart_channel]), 25'(channel_code[restart_channel]),
                         32'(restart_round), now_m - header_wait);
          board.channel_start(restart_channel, 0, restart_round);
        end
      endcase
    end

    // The lane channel runs with the lane 0 of its last write answered ok.
    confirm_taken();
    enable_windowed(lane_channel, 24'(channel_carrier[lane_channel]), 25'(channel_code[lane_channel]));
    wait_m((round_now() + 5) * ROUND);
    drain(2);
    finish_checks(1);
    $display("bench: ring hold: pairs answered ok from a gap of %0d ring cycles; %0d writes placed in holds, %0d writes answered ok, %0d refused behind a held write and %0d elsewhere, %0d restarts, %0d lane writes",
             quiet_gap, holds, hold_oks, hold_errors, quiet_errors, restarts, lane_writes);
    if (hold_errors < 3) fail($sformatf("only %0d writes met a held write on its way", hold_errors));
    if (restarts < 2 || lane_writes < 2) fail($sformatf("only %0d restarts and %0d lane writes were answered ok", restarts, lane_writes));
  endtask

  // Two rate updates for one slot before their boundary: the later replaces the earlier,
  // whatever their tags. For a slot in epoch E the pairs are tagged E + 1 then E + 2, E + 2 then
  // E + 1, E + 1 then E - 1 (ended, so it applies late at the end of E), and E + 1 then E + 2
  // inside the slot's prefetch window, where the second waits for the hold register. The first
  // of each pair carries rates far from the slot's, which would show in its powers. Both words
  // of a pair are offered back to back and must be taken at once.

  int unsigned twice_channels[$] = '{19, 24, 28, 67};
  int twice_pairs[CHANNELS];
  int twice_epoch[CHANNELS];

  function automatic void rate_twice_record(int unsigned c, int epoch);
    int variant;
    int current = epoch + 1;
    int first_tag;
    int second_tag;
    longint start;
    rate_entry_t e;
    if (!is_member(twice_channels, c) || twice_pairs[c] >= 3 || epoch < 2) return;
    if (twice_epoch[c] >= 0 && current - twice_epoch[c] < 4) return;
    variant = (int'(c) + twice_pairs[c]) % 4;
    first_tag = current + 1;
    second_tag = current + 2;
    start = core_edge + 20;
    case (variant)
      1: begin
        first_tag = current + 2;
        second_tag = current + 1;
      end
      2: second_tag = current - 1;
      3: begin
        longint next_burst = burst_m(round_now(), c);
        if (next_burst < next_m() + 10) next_burst = burst_m(round_now() + 1, c);
        start = m_base + next_burst;
      end
      default: ;
    endcase
    e = rate_entry(c, first_tag, channel_carrier[c] + 24'h20_0000, channel_code[c] + 25'h4000, RATE_ON_TIME, start);
    e.group = TWICE_GROUP;
    push_rate(e);
    channel_carrier[c] = channel_carrier[c] + 29;
    channel_code[c] = channel_code[c] + 3;
    e = rate_entry(c, second_tag, channel_carrier[c], channel_code[c], RATE_ON_TIME, start + 1);
    e.group = TWICE_GROUP;
    push_rate(e);
    twice_pairs[c]++;
    twice_epoch[c] = current;
  endfunction

  task automatic test_rate_twice();
    int unsigned chans[$];
    longint first_round;
    int pairs = 0;
    power_up();
    cycles(64);
    set_detector(8'd128, 3'd2);
    set_correction(16'h0, 16'h0, 16'h0, 0);
    set_export(128'(1) << twice_channels[0]);
    foreach (twice_channels[i]) begin
      int unsigned c = twice_channels[i];
      slot_config[c] = generic_config(c % 3, c % 10 + 1, 2, i % 2);
      channel_carrier[c] = doppler(c);
      channel_code[c] = FOUR_CHIPS_PER_ROUND + 9 * c;
      twice_pairs[c] = 0;
      twice_epoch[c] = -1;
      chans.push_back(c);
    end
    start_quiet(chans, first_round);
    add_satellites(chans, 0, 3, 3, 2);
    start_all_bands(first_round);
    record_hook = HOOK_RATE_TWICE;
    wait_m((first_round + 18) * ROUND);
    record_hook = HOOK_NONE;
    drain(2);
    finish_checks(1);
    foreach (twice_channels[i]) pairs += twice_pairs[twice_channels[i]];
    $display("bench: rate twice: %0d pairs, %0d words, %0d taken later than offered", pairs, twice_words, twice_stalls);
    if (pairs < 10) fail($sformatf("only %0d pairs of rate updates went out", pairs));
    if (twice_stalls > 0) fail($sformatf("trk_rate_ready held %0d words of a pair", twice_stalls));
  endtask

  // Core reset released first at power-up: both resets are asserted together, the core reset
  // ends after 8 cycles and the ring reset 4 ring cycles later, so the core logic runs while the
  // ring node's flops still hold their power-up state. No ring packet goes out until the
  // configuration. Every channel then takes a configuration word, which an enabled slot would
  // refuse and count, and eight channels run on the reset values of the ring registers.

  int unsigned core_first_watched[$] = '{2, 21, 40, 59, 70, 89, 108, 127};

  task automatic test_core_first();
    int unsigned chans[$];
    longint first_round;
    longint configured_edge;
    if (programs_run != 0) fail("bench: core_first must be the first program of its run");

    // power-up, core first
    core_rst_n = 0;
    ring_rst_n = 0;
    core_fall_edge = 1;
    ring_fall_edge = 1;
    cycles(7);
    core_reset_release();
    run_start_edge = core_edge;
    slots_cleared();
    repeat (3) @(negedge ring_clk);
    ring_reset_release();
    cycles(64);

    // one configuration word for every channel
    for (int c = 0; c < CHANNELS; c++) begin
      if (is_member(core_first_watched, c)) begin
        slot_config[c] = generic_config(c % 3, c % 10 + 1, 2, 0);
        channel_carrier[c] = doppler(c);
        channel_code[c] = FOUR_CHIPS_PER_ROUND + 5 * c;
        chans.push_back(c);
      end else begin
        slot_config[c] = two_chip_config(c % 3);
      end
      configure_channel(c, slot_config[c]);
    end
    configured_edge = core_edge;

    // watched channels on the reset values of 0x100 to 0x103
    foreach (chans[i]) enable_quiet(chans[i], 24'(channel_carrier[chans[i]]), 25'(channel_code[chans[i]]));
    first_round = round_now() + 2;
    add_satellites(chans, 0, 3, 3, 2);
    start_all_bands(first_round);
    wait_m((first_round + 2) * ROUND);
    foreach (chans[i]) begin
      if (last_record_edge[chans[i]] <= run_start_edge)
        fail($sformatf("no record from channel %0d after power-up with the core first", chans[i]));
    end

    // The status on the ring side is refreshed at least every 2 us.
    while (core_edge < configured_edge + 2300) @(negedge core_clk);
    check_status(1, 0, 0);
    drain(2);
    finish_checks(0);
  endtask

  // Short core resets around a ring write answered ok. Each trial sends one write, 0x100 with
  // all ones or an enable of the watched channel, and pulls core_rst_n low for 3 to 25 cycles.
  // The reset falls at a point swept from about eleven ring cycles before the write's header to a
  // few ring cycles after its last word. The write may be answered either way, but nothing of it
  // may act after the reset, unless it was answered ok and its header reached the node after the
  // core logic left reset and later than the fourth ring edge after the pin fell.
  // After each reset the watched channel is configured and enabled again and gets 32 samples
  // for one record. That record has 2 words unless 0x100 acted, and after an enable trial
  // the status must count no refused configuration write.

  localparam int unsigned RESET_WRITE_CHANNEL = 32;
  localparam int RESET_TRIALS = 18;
  localparam int RESET_HEADER_LEAD = 12;

  // 0 writes 0x100 and 1 the enable. The reset falls about 10 * offset - 5 + 0.94 * (delay + 1)
  // ns after the ring edge that takes the header, and stays low for `width` core cycles. The
  // offset must be at least -RESET_HEADER_LEAD.
  int reset_trial_kind[RESET_TRIALS] = '{0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 0, 0, 0};
  int reset_trial_offset[RESET_TRIALS] = '{-1, -1, -1, 0, 1, 2, 3, 3, 4, 4, 6, 5, -2, -3, -5, -7, -9, -11};
  int reset_trial_delay[RESET_TRIALS] = '{3, 6, 0, 8, 2, 5, 9, 1, 4, 7, 3, 6, 4, 7, 1, 8, 2, 5};
  int reset_trial_width[RESET_TRIALS] = '{3, 25, 25, 6, 12, 25, 3, 12, 6, 3, 6, 12, 6, 3, 25, 3, 12, 25};

  int reset_write_ok = 0;
  int reset_write_refused = 0;
  int reset_write_window = 0;
  int reset_write_after = 0;

  // A core reset of `width` cycles from the next negative half cycle, with the bench's bookkeeping
  // as for a one-edge pulse. Returns the time the pin fell, the ring edges counted by then, and the
  // time of the edge at which the core logic leaves reset.
  task automatic short_core_reset(input int width, output realtime fall_time, output longint fall_ring_edge,
                                  output realtime running_time);
    longint fall;
    @(negedge core_clk);
    core_rst_n = 0;
    fall_time = $realtime;
    fall_ring_edge = ring_edge;
    fall = core_edge + 1;
    core_fall_edge = fall;
    core_rise_edge = -1;
    for (int k = 1; k <= width; k++) begin
      @(negedge core_clk);
      if (k == 3) reset_bookkeeping();
    end
    core_rst_n = 1;
    core_rise_edge = fall + width;
    running_time = $realtime + core_low_ns + 2.0 * period_ns;
    m_base = core_rise_edge + 2;
    model_feed = 1;
  endtask

  // Send the watched channel 32 samples and check the one record that they give.
  task automatic reset_write_record(input int expected_length);
    int unsigned c = RESET_WRITE_CHANNEL;
    int b = int'(slot_config[c].band);
    longint seen = last_record_edge[c];
    longint limit = core_edge + 6 * ROUND;
    plan_size[b] = 0;
    plan_next[b] = 0;
    plan_spread(b, (round_now() + 1) * ROUND + 1, 32, ROUND);
    plan_on[b] = 1;
    while (last_record_edge[c] == seen && core_edge < limit) @(negedge core_clk);
    if (last_record_edge[c] == seen)
      fail($sformatf("no record from channel %0d within 6 rounds of its samples", c));
    else if (last_record_length[c] != expected_length)
      fail($sformatf("record of channel %0d has %0d words after a core reset, expected %0d", c, last_record_length[c],
                     expected_length));
  endtask

  // After a core reset: configure and enable the watched channel, check its record, and where
  // asked, check that the configuration word was not refused.
  task automatic reset_write_check(input int expected_length, input bit read_status);
    int unsigned c = RESET_WRITE_CHANNEL;
    longint configured_edge;
    configure_channel(c, slot_config[c]);
    configured_edge = core_edge;
    enable_quiet(c, 24'(channel_carrier[c]), 25'(channel_code[c]));
    reset_write_record(expected_length);

    // status at most 2 us old
    if (read_status) begin
      while (core_edge < configured_edge + 2300) @(negedge core_clk);
      check_status(1, 0, 0);
    end
  endtask

  task automatic reset_write_trial(input int trial);
    int unsigned c = RESET_WRITE_CHANNEL;
    int kind = reset_trial_kind[trial];
    int offset = reset_trial_offset[trial];
    int address = kind == 0 ? 'h100 : int'(c);
    logic [63:0] data = kind == 0 ? '1 : enable_word(c % 16, 1, 24'(channel_carrier[c]), 25'(channel_code[c]));
    longint header_edge;
    longint capture_edge;
    longint fall_ring_edge;
    realtime header_time;
    realtime fall_time;
    realtime running_time;
    bit window;
    bit after;
    int op;
    logic [63:0] back;

    // The header goes out RESET_HEADER_LEAD ring cycles from now, and the reset falls in parallel.
    @(negedge ring_clk);
    header_edge = ring_edge + RESET_HEADER_LEAD + 1;
    fork
      begin
        repeat (RESET_HEADER_LEAD) @(negedge ring_clk);
        header_time = $realtime + 5.0;
        capture_edge = ring_edge + 1;
        ring.start_now = 1;
        ring_packet(RING_NODE, 0, address, data, 5, 3, op, back);
      end
      begin
        while (ring_edge < header_edge + longint'(offset) - 1) @(negedge ring_clk);
        repeat (reset_trial_delay[trial]) @(negedge core_clk);
        short_core_reset(reset_trial_width[trial], fall_time, fall_ring_edge, running_time);
      end
    join

    // A header taken at one of the first four ring edges after the fall may be answered ok and
    // has no effect. A later one after the end of the reset acts if it is answered ok.
    window = capture_edge > fall_ring_edge && capture_edge <= fall_ring_edge + 4;
    after = capture_edge > fall_ring_edge + 4 && header_time > running_time;
    if (op == 2) reset_write_ok++;
    else reset_write_refused++;
    if (window && op == 2) reset_write_window++;
    if (after && op == 2) reset_write_after++;
    if (verbose)
      $display("reset write trial %0d: kind %0d, header %0.1f ns and %0d ring edges after the reset fell, answered op %0d",
               trial, kind, header_time - fall_time, capture_edge - fall_ring_edge, op);
    if (kind == 1 && after) fail("bench: an enable trial has its header after the core reset");

    // A write of 0x100 whose header came after the reset and was answered ok acts, and the
    // channel's record then carries its profile.
    if (kind == 0 && after && op == 2) begin
      for (int k = 0; k < 64; k++) model_h.set_export(k, 1);
      reset_write_check(2 + TAPS / 2, 0);
    end else begin
      reset_write_check(2, kind == 1);
    end
  endtask

  task automatic test_reset_write();
    int unsigned c = RESET_WRITE_CHANNEL;
    power_up();
    cycles(64);
    slot_config[c] = two_chip_config(c % 3);
    channel_carrier[c] = doppler(c);
    channel_code[c] = FOUR_CHIPS_PER_ROUND;
    reset_write_check(2, 0);
    for (int trial = 0; trial < RESET_TRIALS; trial++) reset_write_trial(trial);

    // Writes after the last reset act: the profile export of the channel
    set_export(128'(1) << c);
    reset_write_record(2 + TAPS / 2);
    drain(1);
    finish_checks(0);
    $display("bench: reset write: %0d trials, %0d writes answered ok and %0d with an error, %0d answered ok with the header within four ring edges of the fall and %0d after the core reset",
             RESET_TRIALS, reset_write_ok, reset_write_refused, reset_write_window, reset_write_after);
    if (reset_write_ok < RESET_TRIALS / 2)
      fail($sformatf("only %0d of %0d writes around a core reset were answered ok", reset_write_ok, RESET_TRIALS));
    if (reset_write_window == 0) fail("bench: no write answered ok with its header within four ring edges of the fall");
    if (reset_write_after == 0) fail("bench: no write answered ok with its header after the core reset");
  endtask

  // Short core resets while profiles wait at the links. Slots 0 and 1 of every partition but
  // partition 2 end an 8-chip epoch, and with it an integration, in every round. From about 90
  // cycles into a round their 14 profiles wait at the links, and the top takes one about every
  // 29 cycles, paced by the detector, so their records leave from about 180 cycles into the
  // round until early in the next. A core reset that the synchronizer captures on one, two or
  // three edges falls at round phase 130, while the round's second profile crosses its link.
  // After each reset, channel 32 alone is configured and enabled, in the partition that had no
  // running slot, and must give a record in every round.

  localparam int unsigned LINK_RESET_CHANNEL = 32;
  // about 0.3 chips a sample, so that every burst crosses an epoch boundary
  localparam int unsigned LINK_RESET_RATE = 10066330;
  localparam int LINK_RESET_PHASE = 130;
  localparam int LINK_RESET_RECORDS = 6;

  int unsigned link_reset_loaded[$];

  function automatic void link_reset_setup();
    int unsigned c = LINK_RESET_CHANNEL;
    link_reset_loaded.delete();
    for (int p = 0; p < 8; p++) begin
      if (p == 2) continue;
      for (int s = 0; s < 2; s++) link_reset_loaded.push_back(16 * p + s);
    end
    foreach (link_reset_loaded[i]) begin
      int unsigned k = link_reset_loaded[i];
      slot_config[k] = generic_config(k % 3, k % 10 + 1, 3, 0);
      channel_carrier[k] = doppler(k);
      channel_code[k] = LINK_RESET_RATE + 7 * k;
    end
    slot_config[c] = generic_config(c % 3, 3, 3, 0);
    channel_carrier[c] = doppler(c);
    channel_code[c] = LINK_RESET_RATE;
  endfunction

  task automatic link_reset_registers();
    set_detector(8'd128, 3'd2);
    set_export(128'(1) << LINK_RESET_CHANNEL);
  endtask

  // The loaded channels start again while samples flow, two slots a round.
  task automatic link_reset_load();
    foreach (link_reset_loaded[i]) configure_channel(link_reset_loaded[i], slot_config[link_reset_loaded[i]]);
    foreach (link_reset_loaded[i]) begin
      int unsigned k = link_reset_loaded[i];
      enable_windowed(k, 24'(channel_carrier[k]), 25'(channel_code[k]));
    end
  endtask

  // Channel 32 alone after the reset: the first record within four rounds, then one in every
  // round.
  task automatic link_reset_check(input int width);
    int unsigned c = LINK_RESET_CHANNEL;
    int count = 0;
    longint seen;
    longint limit;

    // A write whose header reaches the ring node within four ring edges of the fall may be
    // answered ok and have no effect, so the registers are written ten ring cycles later.
    repeat (10) @(negedge ring_clk);
    link_reset_registers();
    configure_channel(c, slot_config[c]);
    enable_windowed(c, 24'(channel_carrier[c]), 25'(channel_code[c]));

    seen = last_record_edge[c];
    limit = m_base + (round_now() + 4) * ROUND;
    while (count < LINK_RESET_RECORDS && core_edge < limit) begin
      @(negedge core_clk);
      if (last_record_edge[c] != seen) begin
        seen = last_record_edge[c];
        count++;
        limit = core_edge + ROUND + ROUND / 4;
      end
    end
    if (count < LINK_RESET_RECORDS)
      fail($sformatf("after a core reset of %0d edges channel %0d gave %0d records, then none for %0d cycles", width, c,
                     count, count == 0 ? 4 * ROUND : ROUND + ROUND / 4));
    else
      $display("bench: after a core reset of %0d edges channel %0d gave a record in each of %0d rounds", width, c, count);
  endtask

  task automatic test_link_reset();
    longint loaded_round;
    power_up();
    cycles(64);
    link_reset_setup();
    link_reset_registers();
    start_quiet(link_reset_loaded, loaded_round);
    add_satellites(link_reset_loaded, 0, 3, 3, 2);
    start_all_bands(loaded_round);

    for (int width = 1; width <= 3; width++) begin
      int recent = 0;
      longint latest = 0;
      if (width > 1) begin
        disable_windowed(LINK_RESET_CHANNEL);
        link_reset_load();
        loaded_round = round_now() + 1;
      end
      wait_m((loaded_round + 3) * ROUND);
      // The pulse task lets five cycles pass before the pin falls.
      wait_phase(LINK_RESET_PHASE - 5);

      // Under the planned load every loaded channel gave a record in the last 512 cycles, the
      // last of them early in the current round.
      foreach (link_reset_loaded[i]) begin
        longint seen = last_record_edge[link_reset_loaded[i]];
        if (seen > core_edge - ROUND) recent++;
        if (seen > latest) latest = seen;
      end
      if (recent != link_reset_loaded.size())
        fail($sformatf("bench: only %0d of the %0d loaded channels gave a record in the round before the core reset", recent,
                       link_reset_loaded.size()));
      $display("bench: core reset of %0d edges from round phase %0d, with %0d profiles a round and the latest record at phase %0d",
               width, LINK_RESET_PHASE, recent, (latest - m_base) % ROUND);
      core_pulse(width);
      link_reset_check(width);
    end

    drain(2);
    finish_checks(1);
  endtask

  // Power-up with a core reset that the synchronizer captures on one edge. Both resets fall
  // 0.1 ns after power-up, core_rst_n rises between the first and second core_clk edges and
  // ring_rst_n four ring cycles later. Every register starts from its initial value, which is
  // random in a run with random initialization, so the top can leave reset while a partition
  // still shows prof_valid or upd_ready from before its own reset. Samples flow at the nominal
  // rate from m = 2. Channel 68 alone is then configured and enabled, in partition 4, and must
  // give a record in each of eight rounds.

  localparam int unsigned POWER_UP_CHANNEL = 68;
  localparam int POWER_UP_RECORDS = 8;

  task automatic test_power_up();
    int unsigned c = POWER_UP_CHANNEL;
    int count = 0;
    longint seen;
    longint limit;
    if (programs_run != 0) fail("bench: power_up must be the first program of its run");

    // resets from 0.1 ns, the core reset captured at edge 1 alone
    core_rst_n = 1;
    ring_rst_n = 1;
    #0.1;
    core_rst_n = 0;
    ring_rst_n = 0;
    core_fall_edge = 1;
    ring_fall_edge = 1;
    core_reset_release();
    if (core_rise_edge != 2) fail($sformatf("bench: core_rst_n first captured high at edge %0d, not edge 2", core_rise_edge));
    run_start_edge = core_edge;
    slots_cleared();
    for (int b = 0; b < 3; b++) start_band(b, 2 + b, 16);
    repeat (3) @(negedge ring_clk);
    ring_reset_release();

    // one channel, once writes are answered ok
    slot_config[c] = generic_config(c % 3, c % 10 + 1, 3, 0);
    channel_carrier[c] = doppler(c);
    channel_code[c] = LINK_RESET_RATE;
    set_detector(8'd128, 3'd2);
    set_export(128'(1) << c);
    configure_channel(c, slot_config[c]);
    enable_windowed(c, 24'(channel_carrier[c]), 25'(channel_code[c]));

    // the first record within four rounds, then one in every round
    seen = last_record_edge[c];
    limit = m_base + (round_now() + 4) * ROUND;
    while (count < POWER_UP_RECORDS && core_edge < limit) begin
      @(negedge core_clk);
      if (last_record_edge[c] != seen) begin
        seen = last_record_edge[c];
        count++;
        limit = core_edge + ROUND + ROUND / 4;
      end
    end
    if (count < POWER_UP_RECORDS)
      fail($sformatf("after power-up channel %0d gave %0d records, then none for %0d cycles", c, count,
                     count == 0 ? 4 * ROUND : ROUND + ROUND / 4));
    else
      $display("bench: after power-up channel %0d gave a record in each of %0d rounds", c, count);

    drain(2);
    finish_checks(1);
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random = new(32'(seed) * 32'h2545_F491);
    model_h = new();
    board = new(model_h);
    for (int b = 0; b < 3; b++) begin
      band_source[b] = new(32'(seed) * 3 + 32'(b));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      channel_ever[c] = 0;
      last_record_edge[c] = 0;
      last_record_epoch[c] = 0;
      last_record_generation[c] = 0;
      last_record_length[c] = 0;
      through_first_tag[c] = -1;
      through_last_tag[c] = -1;
      through_from_edge[c] = 0;
      slot_config[c] = ca_config(1);
    end
    run_test();
    finish_run();
  end

endmodule
