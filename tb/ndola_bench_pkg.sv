// Shared state, stimulus generators and the record scoreboard of the top-level testbench
package ndola_bench_pkg;

  import ndola_model_pkg::*;

  localparam int TAPS = 32;
  localparam int CHANNELS = 128;
  localparam int ROUND = 512;
  localparam int RING_NODE = 5;

  // run state shared by the agents
  int unsigned errors = 0;
  longint core_edge = 0;
  longint ring_edge = 0;
  longint m_base = -1;
  longint core_fall_edge = 0;
  bit ring_running = 0;
  longint ring_fall_edge = 0;
  longint ring_rise_edge = -1;

  longint core_rise_edge = -1;
  int core_resets = 0;

  // The core logic is in reset at an edge from two edges after the pin reset is captured low until
  // the edge before m = 0.
  function automatic bit core_in_reset(longint edge_number);
    if (edge_number < core_fall_edge + 2) return 0;
    if (core_rise_edge > core_fall_edge && edge_number >= core_rise_edge + 2) return 0;
    return 1;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 60) $display("ERROR at time %0t (core edge %0d): %s", $time, core_edge, message);
    if (errors == 60) $display("ERROR limit reached, further errors are counted only");
  endfunction

  // m of the edge that follows the current negative half cycle
  function automatic longint next_m();
    return core_edge + 1 - m_base;
  endfunction

  // Slot configuration

  typedef struct {
    int unsigned band;
    int unsigned coherent_shift;
    int unsigned noncoherent_shift;
    int unsigned epoch_length;
    int unsigned integration_length;
    int unsigned code_length;
    int unsigned a_short_cycle;
    int unsigned a_feedback;
    int unsigned a_output;
    int unsigned b_feedback;
    int unsigned b_initial;
    int unsigned b_output0;
    int unsigned b_output1;
  } slot_config_t;

  function automatic logic [98:0] pack_config(slot_config_t c);
    logic [98:0] word = '0;
    word[1:0] = c.band[1:0];
    word[4:2] = c.coherent_shift[2:0];
    word[7:5] = c.noncoherent_shift[2:0];
    word[11:8] = c.epoch_length[3:0];
    word[16:12] = c.integration_length[4:0];
    word[30:17] = c.code_length[13:0];
    word[44:31] = c.a_short_cycle[13:0];
    word[58:45] = c.a_feedback[13:0];
    word[62:59] = c.a_output[3:0];
    word[76:63] = c.b_feedback[13:0];
    word[90:77] = c.b_initial[13:0];
    word[94:91] = c.b_output0[3:0];
    word[98:95] = c.b_output1[3:0];
    return word;
  endfunction

  // GPS C/A: G1 and G2 with the two-tap phase selector of the PRN
  function automatic slot_config_t ca_config(int unsigned prn);
    int unsigned taps0[10] = '{1, 2, 3, 4, 0, 1, 0, 1, 2, 1};
    int unsigned taps1[10] = '{5, 6, 7, 8, 8, 9, 7, 8, 9, 2};
    slot_config_t c;
    c.band = 0;
    c.coherent_shift = 0;
    c.noncoherent_shift = 2;
    c.epoch_length = 2;
    c.integration_length = 1;
    c.code_length = 1023;
    c.a_short_cycle = 0;
    c.a_feedback = 14'h0204;
    c.a_output = 9;
    c.b_feedback = 14'h03A6;
    c.b_initial = 14'h03FF;
    c.b_output0 = taps0[prn % 10];
    c.b_output1 = taps1[prn % 10];
    return c;
  endfunction

  // GPS L5 I: XA short-cycled at 8190, XB from a PRN-dependent initial state
  function automatic slot_config_t l5_config(int unsigned prn);
    slot_config_t c;
    c.band = 1;
    c.coherent_shift = 1;
    c.noncoherent_shift = 3;
    c.epoch_length = 5;
    c.integration_length = 1;
    c.code_length = 10230;
    c.a_short_cycle = 8190;
    c.a_feedback = 14'h1B00;
    c.a_output = 12;
    c.b_feedback = 14'h18ED;
    c.b_initial = (14'h0A5B + 14'(prn * 14'h02C7)) & 14'h1FFF;
    c.b_output0 = 12;
    c.b_output1 = 14;
    return c;
  endfunction

  // Galileo E5a I: two 14-stage registers over a 10230-chip period
  function automatic slot_config_t e5a_config(int unsigned prn);
    slot_config_t c;
    c.band = 2;
    c.coherent_shift = 1;
    c.noncoherent_shift = 3;
    c.epoch_length = 5;
    c.integration_length = 1;
    c.code_length = 10230;
    c.a_short_cycle = 0;
    c.a_feedback = 14'h20A1;
    c.a_output = 13;
    c.b_feedback = 14'h2C61;
    c.b_initial = (14'h1D37 + 14'(prn * 14'h0B15)) & 14'h3FFF;
    if (c.b_initial == 0) c.b_initial = 1;
    c.b_output0 = 13;
    c.b_output1 = 15;
    return c;
  endfunction

  // Update and ring words

  function automatic logic [63:0] config_word(int unsigned slot, int unsigned lane, logic [45:0] data);
    logic [63:0] word = '0;
    word[63:62] = 2'd0;
    word[61:58] = slot[3:0];
    word[57:56] = lane[1:0];
    word[45:0] = data;
    return word;
  endfunction

  function automatic logic [63:0] enable_word(int unsigned slot, bit enable, logic [23:0] carrier_rate, logic [24:0] code_rate);
    logic [63:0] word = '0;
    word[63:62] = 2'd1;
    word[61:58] = slot[3:0];
    word[57] = enable;
    if (enable) begin
      word[49:26] = carrier_rate;
      word[24:0] = code_rate;
    end
    return word;
  endfunction

  function automatic logic [63:0] correction_word(int unsigned slot, logic [7:0] tag, int unsigned generation, logic [15:0] offset);
    logic [63:0] word = '0;
    word[63:62] = 2'd3;
    word[61:58] = slot[3:0];
    word[57:50] = tag;
    word[49:48] = generation[1:0];
    word[15:0] = offset;
    return word;
  endfunction

  function automatic logic [63:0] rate_word(int unsigned channel, logic [7:0] tag, logic [23:0] carrier_rate, logic [24:0] code_rate);
    logic [63:0] word = '0;
    word[63:57] = channel[6:0];
    word[56:49] = tag;
    word[48:25] = carrier_rate;
    word[24:0] = code_rate;
    return word;
  endfunction

  // Deterministic generator, so that a run does not depend on the simulator's seeding
  class xorshift;
    int unsigned state;
    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) state = 1;
    endfunction
    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction
    function int unsigned below(int unsigned limit);
      return next() % limit;
    endfunction
  endclass

  // Chips of one code period, stepped as the specification's code generator steps
  function automatic void code_chips(slot_config_t c, ref bit chips[$]);
    int unsigned a = 14'h3FFF;
    int unsigned b = c.b_initial & 14'h3FFF;
    int unsigned x = 0;
    chips.delete();
    for (int i = 0; i < int'(c.code_length); i++) begin
      bit g = 0;
      if (c.a_output < 14) g ^= a[c.a_output];
      if (c.b_output0 < 14) g ^= b[c.b_output0];
      if (c.b_output1 < 14) g ^= b[c.b_output1];
      chips.push_back(g);
      a = ((a << 1) | 32'(^(a & c.a_feedback))) & 14'h3FFF;
      b = ((b << 1) | 32'(^(b & c.b_feedback))) & 14'h3FFF;
      x++;
      if (x == c.code_length) begin
        x = 0;
        a = 14'h3FFF;
        b = c.b_initial & 14'h3FFF;
      end else if (x == c.a_short_cycle) begin
        a = 14'h3FFF;
      end
    end
  endfunction

  // One band's input: a sum of code paths on a carrier, with noise, quantised to 4 bits
  class band_signal;
    typedef struct {
      bit      chips[$];
      longint  length;
      longint  phase;
      longint  rate;
      int      amplitude;
      int unsigned carrier_phase;
      int unsigned carrier_rate;
    } path_t;

    path_t paths[$];
    int noise;
    xorshift random;
    int sine[64];

    function new(int unsigned seed);
      random = new(seed);
      noise = 2;
      for (int i = 0; i < 64; i++) sine[i] = $rtoi($sin(6.283185307179586 * i / 64.0) * 256.0);
    endfunction

    // delay_eighths: where the path's code sits against the replica of a slot that starts consuming at
    // sample index start_index with the same code rate, in eighths of a chip (positive is later)
    function void add_path(slot_config_t c, int unsigned code_rate, longint start_index, int delay_eighths,
                           int amplitude, int unsigned carrier_rate, int unsigned carrier_phase);
      path_t p;
      longint start_phase;
      code_chips(c, p.chips);
      p.length = c.code_length;
      p.rate = code_rate;
      // The replica's prompt sits two chips behind the generator at the slot's start.
      start_phase = -2 * (longint'(1) << 25) - longint'(delay_eighths) * (longint'(1) << 22);
      p.phase = start_phase - longint'(code_rate) * start_index;
      while (p.phase < 0) p.phase += p.length << 25;
      p.amplitude = amplitude;
      p.carrier_rate = carrier_rate;
      p.carrier_phase = carrier_phase - carrier_rate * int'(start_index);
      paths.push_back(p);
    endfunction

    function logic [7:0] next();
      int sum_i = 0;
      int sum_q = 0;
      int value_i;
      int value_q;
      foreach (paths[n]) begin
        longint chip_index = (paths[n].phase >> 25) % paths[n].length;
        int sign = paths[n].chips[chip_index] ? -1 : 1;
        int unsigned angle = (paths[n].carrier_phase >> 18) & 63;
        sum_i += sign * paths[n].amplitude * sine[(angle + 16) & 63];
        sum_q += sign * paths[n].amplitude * sine[angle];
        paths[n].phase += paths[n].rate;
        if (paths[n].phase >= (paths[n].length << 25)) paths[n].phase -= paths[n].length << 25;
        paths[n].carrier_phase = (paths[n].carrier_phase + paths[n].carrier_rate) & 24'hFF_FFFF;
      end
      value_i = (sum_i >>> 8);
      value_q = (sum_q >>> 8);
      if (noise > 0) begin
        value_i += int'(random.below(2 * noise + 1)) - noise;
        value_q += int'(random.below(2 * noise + 1)) - noise;
      end
      if (value_i > 7) value_i = 7;
      if (value_i < -8) value_i = -8;
      if (value_q > 7) value_q = 7;
      if (value_q < -8) value_q = -8;
      return {value_q[3:0], value_i[3:0]};
    endfunction
  endclass

  // Stimulus and model handles shared with the agents

  ndola_model model_h;
  bit model_feed = 0;
  band_signal band_source[3];
  xorshift filler = new(32'h1234_5678);
  bit strobe_on[3] = '{0, 0, 0};
  longint strobe_next[3] = '{0, 0, 0};
  int strobe_period[3] = '{16, 16, 16};
  longint strobe_skip[3] = '{-1, -1, -1};
  // Strobes at listed edges m per band, in place of the periodic ones while plan_on is set
  localparam int PLAN_LOG = 16384;
  longint plan_m[3][PLAN_LOG];
  int plan_size[3] = '{0, 0, 0};
  int plan_next[3] = '{0, 0, 0};
  bit plan_on[3] = '{0, 0, 0};

  function automatic void plan_add(int b, longint m);
    if (plan_size[b] > 0 && plan_m[b][plan_size[b] - 1] >= m) begin
      fail($sformatf("bench: strobe plan of band %0d out of order at m %0d", b, m));
      return;
    end
    if (plan_size[b] >= PLAN_LOG) begin
      fail($sformatf("bench: strobe plan of band %0d is full", b));
      return;
    end
    plan_m[b][plan_size[b]] = m;
    plan_size[b]++;
  endfunction

  // `count` strobes on band b spread over the edges from `first` to `first` + `span` - 1
  function automatic void plan_spread(int b, longint first, int count, int span);
    for (int i = 0; i < count; i++) plan_add(b, first + longint'((i * span) / count));
  endfunction

  // Edge m of every sample per band since the core reset. Fixed arrays, because Verilator 5.046
  // pushes onto every queue of an array of queues in a small unrolled loop.
  localparam int SAMPLE_LOG = 65536;
  longint sample_m[3][SAMPLE_LOG];
  int sample_total[3] = '{0, 0, 0};

  // Rounds per band as the specification defines them, from the capture edges, and the slots whose
  // burst reads a sample after a newer one overwrote it in the 64-entry buffer: sample j of slot s's
  // burst in round r is overwritten when the sample 64 places later was captured at m <= 512 r + 5 + 32 s + j.
  localparam int ROUND_LOG = 4096;
  longint band_read[3][ROUND_LOG];
  int band_count[3][ROUND_LOG];
  bit [15:0] overwritten[3][ROUND_LOG];
  int band_rounds[3] = '{0, 0, 0};
  longint band_snapshot[3] = '{0, 0, 0};

  function automatic void band_rounds_reset();
    for (int b = 0; b < 3; b++) begin
      band_rounds[b] = 0;
      band_snapshot[b] = 0;
    end
  endfunction

  // Tables through round `last`, for rounds whose every overwriting sample is already captured
  function automatic void band_rounds_until(int b, longint last);
    while (longint'(band_rounds[b]) <= last && band_rounds[b] < ROUND_LOG) begin
      int r = band_rounds[b];
      longint read = r == 0 ? 0 : band_read[b][r - 1] + longint'(band_count[b][r - 1]);
      longint written = band_snapshot[b];
      int count;
      bit [15:0] late = '0;
      while (written < longint'(sample_total[b]) && sample_m[b][written] < longint'(ROUND) * r) written++;
      band_snapshot[b] = written;
      if (written - read > 64) read = written - 32;
      count = written - read > 32 ? 32 : int'(written - read);
      for (int j = 0; j < count; j++) begin
        longint newer = read + longint'(j) + 64;
        if (newer < longint'(sample_total[b])) begin
          for (int slot = 0; slot < 16; slot++) begin
            if (sample_m[b][newer] <= longint'(ROUND) * r + longint'(5 + 32 * slot + j)) late[slot] = 1;
          end
        end
      end
      band_read[b][r] = read;
      band_count[b][r] = count;
      overwritten[b][r] = late;
      band_rounds[b]++;
    end
  endfunction

  // The round in which sample `index` of band b was consumed, or -1
  function automatic int consumed_round(int b, longint index);
    for (int r = band_rounds[b] - 1; r >= 0; r--) begin
      if (band_count[b][r] > 0 && index >= band_read[b][r] && index < band_read[b][r] + longint'(band_count[b][r])) return r;
    end
    return -1;
  endfunction

  typedef struct {
    logic [63:0] word;
    longint      start_edge;
    longint      accept_edge;
    int          kind;
    int unsigned channel;
    logic [7:0]  tag;
    logic [23:0] carrier_rate;
    logic [24:0] code_rate;
    int          offset;
    int          group;
  } rate_entry_t;

  // kinds of rate words
  localparam int RATE_NO_MODEL = 0;
  localparam int RATE_ON_TIME = 1;
  localparam int RATE_RESOLVE = 2;

  rate_entry_t rate_queue[$];
  rate_entry_t rate_accepted[$];

  // The queue stays in order of start edge; a word for now goes ahead of words planned for later.
  function automatic void push_rate(rate_entry_t e);
    int position = rate_queue.size();
    if (e.start_edge <= core_edge + 1) e.start_edge = core_edge + 1;
    while (position > 0 && rate_queue[position - 1].start_edge > e.start_edge) position--;
    rate_queue.insert(position, e);
  endfunction
  int rate_pause_percent = 0;
  xorshift rate_random = new(32'h0BAD_F00D);

  int meas_ready_mode = 0;
  int meas_ready_percent = 100;
  xorshift meas_random = new(32'h5EED_0001);
  longint unsigned meas_words = 0;

  // Records

  typedef struct {
    logic [63:0] words[$];
    longint      first_edge;
    longint      last_edge;
  } dut_record_t;

  dut_record_t dut_records[$];

  function automatic int unsigned record_channel(logic [63:0] word0);
    return 32'(word0[63:57]);
  endfunction

  function automatic longint record_tag(logic [63:0] word0);
    return longint'(word0[45:0]);
  endfunction

  function automatic string describe_record(logic [63:0] w0, logic [63:0] w1);
    return $sformatf("epoch %0d tag %0d generation %0d flags clip %0b overrun %0b profile-overrun %0b late %0b first path %0b/%0d disc %0d corr %0b/%0d",
                     w1[63:56], w0[45:0], w0[47:46], w0[56], w0[55], w0[54], w0[53], w1[47], w1[46:41],
                     $signed(w1[40:25]), w1[24], $signed(w1[23:8]));
  endfunction

  class scoreboard;
    ndola_model model;
    dut_record_t dut_queue[CHANNELS][$];
    record_t model_queue[CHANNELS][$];
    int unsigned channel_errors[CHANNELS];
    longint unsigned matched = 0;
    longint unsigned compared_words = 0;
    longint unsigned compared_tags = 0;
    longint unsigned compared_profiles = 0;
    longint unsigned skipped = 0;
    longint unsigned reported_drops = 0;
    longint unsigned reset_discarded = 0;
    longint unsigned overrun_records = 0;
    bit drops_allowed = 0;
    // Profiles dropped in the partition: the slot's next record carries the profile-overrun flag,
    // unless an enable for the slot came between, which clears the flag.
    bit profile_drops_allowed = 0;
    bit profile_dropped[CHANNELS];
    longint profile_dropped_finished[CHANNELS];
    longint unsigned enable_cleared = 0;
    longint unsigned profile_skipped[CHANNELS];
    longint unsigned overwrite_records = 0;
    // Records that an enable for the slot may have dropped, as they came and as they did not
    longint unsigned optional_sent = 0;
    longint unsigned optional_dropped = 0;

    // rounds of each channel's integration in progress, for the overwrite rule, and a start still
    // ahead of the records that are due
    int first_round[CHANNELS];
    int unsigned slot_band[CHANNELS];
    int next_start[CHANNELS];
    int unsigned next_band[CHANNELS];

    function new(ndola_model model_handle);
      model = model_handle;
      for (int c = 0; c < CHANNELS; c++) begin
        channel_errors[c] = 0;
        profile_dropped[c] = 0;
        profile_dropped_finished[c] = 0;
        profile_skipped[c] = 0;
        first_round[c] = 0;
        slot_band[c] = 0;
        next_start[c] = -1;
        next_band[c] = 0;
      end
    endfunction

    // A channel starts, or restarts, consuming at `round`.
    // A restart takes effect for the first record whose last round is at or after it; records of the
    // run before it may still be due.
    function void channel_start(int unsigned c, int unsigned band, longint round);
      next_start[c] = int'(round);
      next_band[c] = band == 3 ? 2 : band;
    endfunction

    function void apply_start(int unsigned c, longint tag);
      if (next_start[c] < 0) return;
      if (consumed_round(int'(next_band[c]), tag) < next_start[c]) return;
      first_round[c] = next_start[c];
      slot_band[c] = next_band[c];
      next_start[c] = -1;
    endfunction

    // 1: a burst of the record's rounds read an overwritten sample, 0: none did, -1: not known yet
    function int overwrite_class(int unsigned c, longint tag);
      int b;
      int last;
      int verdict = 0;
      apply_start(c, tag);
      b = int'(slot_band[c]);
      last = consumed_round(b, tag);
      if (last < 0) return -1;
      for (int r = first_round[c]; r <= last; r++) begin
        if (r < 0 || r >= band_rounds[b]) continue;
        if (overwritten[b][r][c % 16]) verdict = 1;
      end
      return verdict;
    endfunction

    function void add_dut(dut_record_t r);
      int unsigned c = record_channel(r.words[0]);
      if (r.words.size() >= 2) reported_drops += 64'(r.words[1][55:48]);
      dut_queue[c].push_back(r);
    endfunction

    function void collect();
      for (int c = 0; c < CHANNELS; c++) begin
        while (model.pending_records(c) > 0) model_queue[c].push_back(model.pop_record(c));
      end
    endfunction

    function void channel_fail(int unsigned c, string message);
      channel_errors[c]++;
      if (channel_errors[c] <= 3) fail($sformatf("channel %0d: %s", c, message));
      else errors++;
    endfunction

    function void match_all();
      collect();
      for (int c = 0; c < CHANNELS; c++) match_channel(c);
    endfunction

    function void match_channel(int unsigned c);
      while (dut_queue[c].size() > 0 && model_queue[c].size() > 0) begin
        dut_record_t d = dut_queue[c][0];
        record_t m = model_queue[c][0];
        longint dut_tag = record_tag(d.words[0]);
        longint model_tag = record_tag(m.words[0]);
        int fate = model.enable_fate(c, m.finished);
        if (model_tag < dut_tag && fate > 0) begin
          optional_dropped++;
          void'(model_queue[c].pop_front());
          continue;
        end
        if (model_tag < dut_tag) begin
          // The DUT may have dropped this record at the measurement FIFO, and it must have said so.
          if (drops_allowed && skipped < reported_drops) begin
            skipped++;
            void'(model_queue[c].pop_front());
            continue;
          end
          if (profile_drops_allowed) begin
            profile_dropped[c] = 1;
            profile_dropped_finished[c] = m.finished;
            profile_skipped[c]++;
            void'(model_queue[c].pop_front());
            continue;
          end
          channel_fail(c, $sformatf("record missing: expected %s, got %s next (drops reported %0d, skipped %0d)",
                                    describe_record(m.words[0], m.words[1]), describe_record(d.words[0], d.words[1]),
                                    reported_drops, skipped));
          void'(model_queue[c].pop_front());
          skipped++;
          continue;
        end
        if (model_tag > dut_tag) begin
          channel_fail(c, $sformatf("unexpected record %s, next expected %s",
                                    describe_record(d.words[0], d.words[1]), describe_record(m.words[0], m.words[1])));
          void'(dut_queue[c].pop_front());
          continue;
        end
        if (overwrite_class(c, dut_tag) < 0) break;
        if (fate == 2) channel_fail(c, $sformatf("record of a profile that an enable dropped: %s", describe_record(d.words[0], d.words[1])));
        if (fate == 1) optional_sent++;
        compare(c, d, m);
        first_round[c] = consumed_round(int'(slot_band[c]), dut_tag) + 1;
        void'(dut_queue[c].pop_front());
        void'(model_queue[c].pop_front());
      end
    endfunction

    // An enable whose new use can finish its first profile after `dropped` and no later than `finished`
    function bit enable_between(int unsigned c, longint dropped, longint finished);
      foreach (model.enable_windows[c][w]) begin
        longint from = model.enable_windows[c][w].new_use_from;
        if (from > dropped && from <= finished) return 1;
      end
      return 0;
    endfunction

    function void compare(int unsigned c, dut_record_t d, record_t m);
      logic [63:0] dw0 = d.words[0];
      logic [63:0] dw1 = d.words[1];
      logic [63:0] mw0 = m.words[0];
      logic [63:0] mw1 = m.words[1];
      int overwrite = overwrite_class(c, record_tag(dw0));
      bit flag_expected = mw0[55] || overwrite == 1;
      bit dropped_expected = profile_dropped[c];
      bit undefined_powers = flag_expected;
      string diff = "";
      int length_expected = m.words.size();
      int length_got = d.words.size();

      matched++;
      if (undefined_powers) overrun_records++;
      if (overwrite > 0 && !mw0[55]) overwrite_records++;
      if (dw0[63:57] != mw0[63:57]) diff = {diff, $sformatf(" channel %0d/%0d", dw0[63:57], mw0[63:57])};
      if (dw0[45:0] != mw0[45:0]) diff = {diff, $sformatf(" time tag got %0d expected %0d", dw0[45:0], mw0[45:0])};
      if (dw0[47:46] != mw0[47:46]) diff = {diff, $sformatf(" generation got %0d expected %0d", dw0[47:46], mw0[47:46])};
      if (dw0[56] != mw0[56]) diff = {diff, $sformatf(" clip got %0b expected %0b", dw0[56], mw0[56])};
      if (dw0[55] != flag_expected) diff = {diff, $sformatf(" buffer-overrun got %0b expected %0b", dw0[55], flag_expected)};
      if (dropped_expected && enable_between(c, profile_dropped_finished[c], m.finished)) begin
        dropped_expected = 0;
        enable_cleared++;
      end
      if (dw0[54] != (mw0[54] || dropped_expected))
        diff = {diff, $sformatf(" profile-overrun got %0b expected %0b", dw0[54], mw0[54] || dropped_expected)};
      profile_dropped[c] = 0;
      if (dw0[53] != mw0[53]) diff = {diff, $sformatf(" late got %0b expected %0b", dw0[53], mw0[53])};
      if (dw0[52:48] != 5'd0) diff = {diff, $sformatf(" word0 bits 52:48 = %0h", dw0[52:48])};
      if (dw1[63:56] != mw1[63:56]) diff = {diff, $sformatf(" epoch got %0d expected %0d", dw1[63:56], mw1[63:56])};
      if (dw1[7:0] != 8'd0) diff = {diff, $sformatf(" word1 bits 7:0 = %0h", dw1[7:0])};
      if (!undefined_powers) begin
        if (dw1[47:41] != mw1[47:41])
          diff = {diff, $sformatf(" first path got %0b/%0d expected %0b/%0d", dw1[47], dw1[46:41], mw1[47], mw1[46:41])};
        if (dw1[40:25] != mw1[40:25])
          diff = {diff, $sformatf(" discriminator got %0d expected %0d", $signed(dw1[40:25]), $signed(mw1[40:25]))};
        if (dw1[24:8] != mw1[24:8])
          diff = {diff, $sformatf(" correction got %0b/%0d expected %0b/%0d", dw1[24], $signed(dw1[23:8]), mw1[24], $signed(mw1[23:8]))};
      end
      if (length_got != length_expected)
        diff = {diff, $sformatf(" length got %0d expected %0d", length_got, length_expected)};
      compared_tags++;
      if (!undefined_powers && length_got == length_expected && length_got > 2) compared_profiles++;
      if (!undefined_powers && length_got == length_expected) begin
        int first_bad = -1;
        int bad = 0;
        for (int w = 2; w < length_got; w++) begin
          if (d.words[w] !== m.words[w]) begin
            bad++;
            if (first_bad < 0) first_bad = w;
          end
        end
        if (bad > 0) begin
          int p = first_bad - 2;
          diff = {diff, $sformatf(" %0d power words differ, first word %0d: taps %0d/%0d got %0d/%0d expected %0d/%0d",
                                  bad, p, 2 * p, 2 * p + 1, d.words[first_bad][31:0], d.words[first_bad][63:32],
                                  m.words[first_bad][31:0], m.words[first_bad][63:32])};
        end
      end
      compared_words += 64'(length_got);
      if (diff != "") channel_fail(c, $sformatf("record mismatch at epoch %0d:%s", mw1[63:56], diff));
    endfunction

    // At a core reset every record still in flight is dropped, so the DUT's records must be a
    // prefix of the model's in every channel.
    function void flush_for_reset();
      match_all();
      for (int c = 0; c < CHANNELS; c++) begin
        if (dut_queue[c].size() > 0)
          channel_fail(c, $sformatf("%0d records from before the reset have no match", dut_queue[c].size()));
        reset_discarded += 64'(model_queue[c].size());
        dut_queue[c].delete();
        model_queue[c].delete();
      end
    endfunction

    // Records still expected when the run ends are failures, unless the DUT counted them as dropped.
    function void finish(longint unsigned status_drops, bit status_valid);
      longint unsigned missing = 0;
      match_all();
      for (int c = 0; c < CHANNELS; c++) begin
        if (dut_queue[c].size() > 0)
          channel_fail(c, $sformatf("%0d records were not expected, first %s", dut_queue[c].size(),
                                    describe_record(dut_queue[c][0].words[0], dut_queue[c][0].words[1])));
        while (model_queue[c].size() > 0 && model.enable_fate(c, model_queue[c][$].finished) > 0) begin
          optional_dropped++;
          void'(model_queue[c].pop_back());
        end
        // A profile dropped at the end of a run leaves no later header to carry the flag.
        if (profile_drops_allowed) begin
          profile_skipped[c] += 64'(model_queue[c].size());
          model_queue[c].delete();
        end
        missing += 64'(model_queue[c].size());
        if (model_queue[c].size() > 0 && !drops_allowed)
          channel_fail(c, $sformatf("%0d expected records never came, first %s", model_queue[c].size(),
                                    describe_record(model_queue[c][0].words[0], model_queue[c][0].words[1])));
      end
      if (drops_allowed) begin
        if (status_valid && skipped + missing != status_drops)
          fail($sformatf("records dropped: status register says %0d, the scoreboard found %0d skipped and %0d missing",
                         status_drops, skipped, missing));
        if (reported_drops > skipped + missing)
          fail($sformatf("records report %0d drops, but only %0d records are missing", reported_drops, skipped + missing));
      end else begin
        if (reported_drops != 0) fail($sformatf("records report %0d drops in a run without back-pressure", reported_drops));
        if (status_valid && status_drops != 0) fail($sformatf("status counts %0d dropped records in a run without back-pressure", status_drops));
      end
    endfunction
  endclass

endpackage
