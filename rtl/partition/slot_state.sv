// Slot state memories, the update link and the end-of-burst state update.
// Two cycles before each burst we read the slot's configuration entry and then its running
// state, which the NCO and the code generator load at the burst's first edge. At the burst
// end the running fields go straight from the context into the state entry, the pending
// updates are read once more and applied if an epoch ended, and what was applied is cleared.
// Update words for a slot between its first read and its last write wait in a one-entry hold
// register. The macro ports come straight from the schedule's decode, without port registers.
module slot_state
  import corr_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [4:0]   phase,
  input  logic [3:0]   burst_slot,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [63:0]  upd_data,

  output logic         fetch_running,
  output logic [1:0]   fetch_band,
  output slot_config_t shadow_config,
  output logic         shadow_restart,
  output logic         context_load,
  output state_entry_t fetched,

  input  logic [23:0]  final_carrier_phase,
  input  logic [24:0]  final_code_phase,
  input  logic [13:0]  final_register_a,
  input  logic [13:0]  final_register_b,
  input  logic [13:0]  final_chip_index,
  input  logic [3:0]   final_history,
  input  logic         final_boundary,
  input  logic         read_overrun,

  output logic         end_running,
  output logic [3:0]   end_slot,
  output logic [2:0]   end_coherent_shift,
  output burst_end_t   burst_end,

  input  logic         header_request,
  input  logic [3:0]   header_slot,
  output logic [7:0]   header_epoch,
  output logic         header_late,
  output logic         header_overrun,
  output logic         header_clip,
  input  logic         clip_write,
  input  logic [3:0]   clip_slot,
  input  logic         clip_value
);

  // Macros
  logic         read_enable;
  logic [4:0]   read_address;
  logic [183:0] read_data;
  logic         write_enable;
  logic [4:0]   write_address;
  logic [183:0] write_data;
  logic [183:0] write_mask;

  for (genvar n = 0; n < 4; n++) begin : banks
    slot_state_bank bank (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[46*n +: 46]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[46*n +: 46]),
      .write_mask    (write_mask[46*n +: 46])
    );
  end

  // Slot flags
  // Enables live in flops, so a disabled slot issues no memory access at all.
  logic [15:0] enabled;
  logic [15:0] restart;

  logic [3:0] next_slot;
  logic [3:0] previous_slot;

  assign next_slot = burst_slot + 4'd1;
  assign previous_slot = burst_slot - 4'd1;

  // The burst's own fields travel with it from the load edge to the burst end: the epoch
  // number, integration index and first flag do not change during a burst.
  typedef struct packed {
    logic [3:0] slot;
    logic       restart;
    logic [2:0] coherent_shift;
    logic [2:0] noncoherent_shift;
    logic [1:0] band;
    logic [4:0] integration_length;
    logic [7:0] epoch;
    logic [4:0] integration;
    logic       first;
  } burst_fields_t;

  // Read schedule
  // Configuration of the next slot at phase 30, its state at phase 31, and the pending
  // updates of the slot that has just ended at phase 1. Phases 12 and 13 read the header
  // fields of the oldest finished profile.
  logic [3:0]    fetch_slot;
  logic          fetch_restart;
  logic          shadow_running;
  logic [3:0]    shadow_slot;
  logic          active_running;
  burst_fields_t active;
  burst_fields_t loaded;
  burst_fields_t ending;
  logic          end_boundary;
  logic          end_overrun;

  always_comb begin
    read_enable = 1'b0;
    read_address = {end_slot, 1'b1};
    case (phase)
      PHASE_FETCH_CONFIG: begin
        read_enable = enabled[next_slot];
        read_address = {next_slot, 1'b1};
      end
      PHASE_FETCH_STATE: begin
        read_enable = fetch_running;
        read_address = {fetch_slot, 1'b0};
      end
      PHASE_END_PENDING: begin
        read_enable = end_running;
      end
      PHASE_HEADER_STATE: begin
        read_enable = header_request;
        read_address = {header_slot, 1'b0};
      end
      PHASE_HEADER_CONFIG: begin
        read_enable = header_request;
        read_address = {header_slot, 1'b1};
      end
      default: begin
        read_enable = 1'b0;
      end
    endcase
  end

  // Burst stages
  // verilator lint_off UNUSEDSIGNAL
  config_entry_t fetched_config;
  // verilator lint_on UNUSEDSIGNAL

  assign fetched_config = read_data;
  assign fetched = read_data;
  assign fetch_band = fetched_config.configuration.band;
  assign context_load = (phase == PHASE_LOAD) && shadow_running;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_running <= 1'b0;
      fetch_restart <= 1'b0;
      shadow_running <= 1'b0;
      shadow_restart <= 1'b0;
    end else begin
      if (phase == PHASE_FETCH_CONFIG) begin
        fetch_running <= enabled[next_slot];
        fetch_restart <= enabled[next_slot] && restart[next_slot];
      end
      if (phase == PHASE_SHADOW) begin
        shadow_running <= fetch_running;
        shadow_restart <= fetch_restart;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_FETCH_CONFIG) begin
      fetch_slot <= next_slot;
    end
    if (phase == PHASE_SHADOW) begin
      shadow_slot <= fetch_slot;
    end
  end

  logic shadow_clock;
  logic shadow_enable;

  assign shadow_enable = (phase == PHASE_SHADOW) && fetch_running;

  clock_gate shadow_gate (
    .clk         (clk),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    shadow_config <= fetched_config.configuration;
  end

  always_comb begin
    loaded.slot = shadow_slot;
    loaded.restart = shadow_restart;
    loaded.coherent_shift = shadow_config.coherent_shift;
    loaded.noncoherent_shift = shadow_config.noncoherent_shift;
    loaded.band = shadow_config.band;
    loaded.integration_length = shadow_config.integration_length;
    loaded.epoch = shadow_restart ? 8'd0 : fetched.epoch;
    loaded.integration = shadow_restart ? 5'd0 : fetched.integration;
    loaded.first = shadow_restart || fetched.first;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active_running <= 1'b0;
      end_running <= 1'b0;
    end else if (phase == PHASE_LOAD) begin
      active_running <= shadow_running;
      end_running <= active_running;
    end
  end

  logic save_enable;
  logic stage_enable;
  logic stage_clock;

  assign save_enable = (phase == PHASE_LOAD) && active_running;
  assign stage_enable = context_load || save_enable;

  clock_gate stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (context_load) begin
      active <= loaded;
    end
    if (save_enable) begin
      ending <= active;
      end_boundary <= final_boundary;
      end_overrun <= read_overrun;
    end
  end

  assign end_slot = ending.slot;
  assign end_coherent_shift = ending.coherent_shift;

  // End-of-burst update, from the pending updates read at phase 1
  // An update is due at the end of epoch e when (e - tag) mod 256 lies in 0 to 127.
  function automatic logic is_due(input logic [7:0] current, input logic [7:0] tag);
    logic [7:0] age;
    age = current - tag;
    return (age < 8'd128);
  endfunction

  logic         apply_rate;
  logic         apply_correction;
  logic         late;
  logic         late_flag;
  logic         overrun_flag;
  logic [15:0]  late_flags;
  logic [15:0]  overrun_flags;
  burst_end_t   closing;
  state_entry_t static_data;
  state_entry_t static_mask;

  assign apply_rate = end_boundary && fetched_config.rate_pending && is_due(ending.epoch, fetched_config.rate_tag);
  assign apply_correction = end_boundary && fetched_config.correction_pending && is_due(ending.epoch, fetched_config.correction_tag);
  assign late = (apply_rate && (ending.epoch != fetched_config.rate_tag))
             || (apply_correction && (ending.epoch != fetched_config.correction_tag));

  // Late and overrun flags of each slot's integration in progress
  assign late_flag = late || (!closing.integration_start && late_flags[ending.slot]);
  assign overrun_flag = end_overrun || (!closing.integration_start && overrun_flags[ending.slot]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      late_flags <= '0;
      overrun_flags <= '0;
    end else if ((phase == PHASE_WRITE_STATE) && end_running) begin
      late_flags[ending.slot] <= late_flag;
      overrun_flags[ending.slot] <= overrun_flag;
    end
  end

  always_comb begin
    static_data = '0;
    static_data.carrier_rate = fetched_config.rate_carrier;
    static_data.code_rate = fetched_config.rate_code;
    static_data.offset = apply_correction ? fetched_config.correction_offset : 16'd0;
    static_data.epoch = end_boundary ? ending.epoch + 8'd1 : ending.epoch;
    if (!end_boundary) begin
      static_data.integration = ending.integration;
    end else if (ending.integration == ending.integration_length) begin
      static_data.integration = 5'd0;
    end else begin
      static_data.integration = ending.integration + 5'd1;
    end
    static_data.first = end_boundary;
    static_data.header_epoch = ending.epoch;
    static_data.header_late = late_flag;
    static_data.header_overrun = overrun_flag;

    // A restarted slot clears the offset left by its previous run.
    static_mask = '0;
    static_mask.carrier_rate = {24{apply_rate}};
    static_mask.code_rate = {25{apply_rate}};
    static_mask.offset = {16{end_boundary || ending.restart}};
    static_mask.epoch = '1;
    static_mask.integration = '1;
    static_mask.first = 1'b1;
    static_mask.header_epoch = {8{end_boundary && closing.last_epoch}};
    static_mask.header_late = end_boundary && closing.last_epoch;
    static_mask.header_overrun = end_boundary && closing.last_epoch;
  end

  always_comb begin
    closing.running = end_running;
    closing.slot = ending.slot;
    closing.first = ending.first;
    closing.epoch_end = end_running && end_boundary;
    closing.first_integration = (ending.integration == 5'd0);
    closing.last_epoch = (ending.integration == ending.integration_length);
    closing.integration_start = ending.first && (ending.integration == 5'd0);
    closing.noncoherent_shift = ending.noncoherent_shift;
    closing.epoch = ending.epoch;
    closing.band = ending.band;
  end

  logic clear_rate;
  logic clear_correction;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      burst_end <= '0;
      clear_rate <= 1'b0;
      clear_correction <= 1'b0;
    end else if (phase == PHASE_WRITE_STATE) begin
      burst_end <= closing;
      clear_rate <= end_running && apply_rate;
      clear_correction <= end_running && apply_correction;
    end
  end

  // Running fields of the burst's final state
  state_entry_t running_data;
  state_entry_t running_mask;

  always_comb begin
    running_data = '0;
    running_data.carrier_phase = final_carrier_phase;
    running_data.code_phase = final_code_phase;
    running_data.register_a = final_register_a;
    running_data.register_b = final_register_b;
    running_data.chip_index = final_chip_index;
    running_data.history = final_history;
    running_mask = '0;
    running_mask.carrier_phase = '1;
    running_mask.code_phase = '1;
    running_mask.register_a = '1;
    running_mask.register_b = '1;
    running_mask.chip_index = '1;
    running_mask.history = '1;
  end

  // Update link
  // upd_ready is high at most every other cycle: a word taken at one edge is decided in the
  // next cycle, and ready can only rise again once that decision is known.
  logic        word_valid;
  logic [63:0] word;
  logic        word_done;
  logic        initializing;
  logic [4:0]  initial_entry;

  logic word_clock;

  clock_gate word_gate (
    .clk         (clk),
    .enable      (upd_ready),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word <= upd_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      upd_ready <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      upd_ready <= !initializing && !upd_ready && !(word_valid && !word_done);
      if (upd_ready) begin
        word_valid <= upd_valid;
      end else if (word_done) begin
        word_valid <= 1'b0;
      end
    end
  end

  // Hold window
  // Slot j's entries are read from L - 2 to L + 33 and written up to L + 35 (L its load edge),
  // so words for j decided on edges L - 2 to L + 35 are held and written at L + 36.
  function automatic logic in_window(input logic [3:0] slot, input logic [3:0] current, input logic [4:0] burst_phase);
    return (slot == current)
        || ((slot == current - 4'd1) && (burst_phase <= PHASE_CLEAR_PENDING))
        || ((slot == current + 4'd1) && (burst_phase >= PHASE_FETCH_CONFIG));
  endfunction

  // Writes an update word asks for
  typedef struct packed {
    logic         write;
    logic         second;
    logic [4:0]   address;
    logic [183:0] mask;
    logic [183:0] data;
    logic         set_enable;
    logic         clear_enable;
  } update_action_t;

  function automatic update_action_t decode_update(input logic [63:0] update, input logic slot_enabled);
    update_action_t action;
    config_entry_t  pending_data;
    config_entry_t  pending_mask;
    logic [3:0]     slot;
    slot = update[61:58];
    pending_data = '0;
    pending_data.rate_pending = 1'b1;
    pending_data.rate_tag = update[57:50];
    pending_data.rate_carrier = update[49:26];
    pending_data.rate_code = update[24:0];
    pending_data.correction_pending = 1'b1;
    pending_data.correction_tag = update[57:50];
    pending_data.correction_offset = update[15:0];
    pending_mask = '0;
    action = '0;
    action.address = {slot, 1'b1};
    case (update[63:62])
      KIND_CONFIGURATION: begin
        action.write = !slot_enabled && (update[57:56] != 2'd3);
        action.data = {4{update[45:0]}};
        case (update[57:56])
          2'd0:    action.mask[45:0] = '1;
          2'd1:    action.mask[91:46] = '1;
          default: action.mask[98:92] = '1;
        endcase
      end
      KIND_ENABLE: begin
        action.write = update[57];
        action.second = update[57];
        pending_mask.rate_pending = 1'b1;
        pending_mask.correction_pending = 1'b1;
        action.mask = pending_mask;
        action.set_enable = update[57];
        action.clear_enable = !update[57];
      end
      KIND_RATE: begin
        action.write = 1'b1;
        action.data = pending_data;
        pending_mask.rate_pending = 1'b1;
        pending_mask.rate_tag = '1;
        pending_mask.rate_carrier = '1;
        pending_mask.rate_code = '1;
        action.mask = pending_mask;
      end
      KIND_CORRECTION: begin
        action.write = 1'b1;
        action.data = pending_data;
        pending_mask.correction_pending = 1'b1;
        pending_mask.correction_tag = '1;
        pending_mask.correction_offset = '1;
        action.mask = pending_mask;
      end
      default: begin
        action.write = 1'b0;
      end
    endcase
    return action;
  endfunction

  logic        hold_valid;
  logic [63:0] hold_word;
  logic        second_pending;
  logic        second_from_hold;

  logic [3:0]     word_slot;
  logic [3:0]     hold_slot;
  logic           hold_due;
  logic [63:0]    source_word;
  logic [3:0]     source_slot;
  update_action_t action;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]    second_word;
  // verilator lint_on UNUSEDSIGNAL
  state_entry_t   rates_data;
  state_entry_t   rates_mask;
  config_entry_t  clear_mask;
  config_entry_t  clip_data;
  config_entry_t  clip_mask;

  assign word_slot = word[61:58];
  assign hold_slot = hold_word[61:58];

  // One decoder serves the held word at phase 4 and the taken word otherwise
  assign hold_due = (phase == PHASE_HELD_FIRST) && hold_valid && (hold_slot == previous_slot);
  assign source_word = hold_due ? hold_word : word;
  assign source_slot = source_word[61:58];
  assign action = decode_update(source_word, enabled[source_slot]);
  assign second_word = second_from_hold ? hold_word : word;

  always_comb begin
    rates_data = '0;
    rates_data.carrier_rate = second_word[49:26];
    rates_data.code_rate = second_word[24:0];
    rates_mask = '0;
    rates_mask.carrier_rate = '1;
    rates_mask.code_rate = '1;
    clear_mask = '0;
    clear_mask.rate_pending = clear_rate;
    clear_mask.correction_pending = clear_correction;
    clip_data = '0;
    clip_data.header_clip = clip_value;
    clip_mask = '0;
    clip_mask.header_clip = 1'b1;
  end

  // Write port schedule
  // Phase 0 carries the running fields, 2 the epoch-end fields, 3 the pending clear, 4 and 5
  // the held word and 10 the clip flag of a finished profile; 12 and 13 read its header
  // fields. Direct words write on any other phase, and an enable, which writes on two
  // consecutive edges, starts on phases 6 to 8 or 14 to 30.
  logic hold_load;
  logic hold_release;
  logic start_second;
  logic start_from_hold;
  logic flag_update;
  logic [3:0] flag_slot;
  logic flag_set;
  logic flag_clear;
  logic single_free;
  logic double_free;

  assign single_free = (phase == 5'd1) || ((phase > PHASE_HELD_SECOND) && (phase != PHASE_ENQUEUE)
                    && (phase != PHASE_HEADER_STATE) && (phase != PHASE_HEADER_CONFIG));
  assign double_free = ((phase > PHASE_HELD_SECOND) && (phase < 5'd9)) || ((phase >= PHASE_COPY) && (phase != 5'd31));

  always_comb begin
    write_enable = 1'b0;
    write_address = '0;
    write_mask = '0;
    write_data = '0;
    word_done = 1'b0;
    hold_load = 1'b0;
    hold_release = 1'b0;
    start_second = 1'b0;
    start_from_hold = 1'b0;
    flag_update = 1'b0;
    flag_slot = word_slot;
    flag_set = 1'b0;
    flag_clear = 1'b0;
    if (initializing) begin
      write_enable = 1'b1;
      write_address = initial_entry;
      write_mask = '1;
    end else if (second_pending) begin
      write_enable = 1'b1;
      write_address = {second_word[61:58], 1'b0};
      write_mask = rates_mask;
      write_data = rates_data;
    end else if (phase == PHASE_LOAD) begin
      write_enable = active_running;
      write_address = {active.slot, 1'b0};
      write_mask = running_mask;
      write_data = running_data;
    end else if (phase == PHASE_WRITE_STATE) begin
      write_enable = end_running;
      write_address = {ending.slot, 1'b0};
      write_mask = static_mask;
      write_data = static_data;
    end else if (phase == PHASE_CLEAR_PENDING) begin
      write_enable = clear_rate || clear_correction;
      write_address = {ending.slot, 1'b1};
      write_mask = clear_mask;
    end else if (phase == PHASE_ENQUEUE) begin
      write_enable = clip_write;
      write_address = {clip_slot, 1'b1};
      write_mask = clip_mask;
      write_data = clip_data;
    end else if (hold_due) begin
      hold_release = 1'b1;
      write_enable = action.write;
      write_address = action.address;
      write_mask = action.mask;
      write_data = action.data;
      start_second = action.second;
      start_from_hold = 1'b1;
      flag_update = 1'b1;
      flag_slot = hold_slot;
      flag_set = action.set_enable;
      flag_clear = action.clear_enable;
    end
    if (!write_enable && !hold_release && !second_pending && word_valid) begin
      if (in_window(word_slot, burst_slot, phase)) begin
        hold_load = !hold_valid;
        word_done = !hold_valid;
      end else if (!action.write) begin
        word_done = 1'b1;
        flag_update = 1'b1;
        flag_clear = action.clear_enable;
      end else if (action.second ? double_free : single_free) begin
        word_done = 1'b1;
        write_enable = 1'b1;
        write_address = action.address;
        write_mask = action.mask;
        write_data = action.data;
        start_second = action.second;
        flag_update = 1'b1;
        flag_set = action.set_enable;
      end
    end
  end

  // Slot flags, hold register and initialization
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enabled <= '0;
      restart <= '0;
      hold_valid <= 1'b0;
      second_pending <= 1'b0;
      second_from_hold <= 1'b0;
      initializing <= 1'b1;
      initial_entry <= '0;
    end else begin
      if (phase == PHASE_FETCH_CONFIG) begin
        restart[next_slot] <= 1'b0;
      end
      if (flag_update && flag_set) begin
        enabled[flag_slot] <= 1'b1;
        restart[flag_slot] <= 1'b1;
      end
      if (flag_update && flag_clear) begin
        enabled[flag_slot] <= 1'b0;
        restart[flag_slot] <= 1'b0;
      end
      if (hold_load) begin
        hold_valid <= 1'b1;
      end else if (hold_release) begin
        hold_valid <= 1'b0;
      end
      second_pending <= start_second;
      if (start_second) begin
        second_from_hold <= start_from_hold;
      end
      if (initializing) begin
        initial_entry <= initial_entry + 5'd1;
        initializing <= (initial_entry != 5'd31);
      end
    end
  end

  logic hold_clock;

  clock_gate hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_word <= word;
  end

  // Header fields of the oldest finished profile
  always_ff @(posedge clk) begin
    if (phase == PHASE_HEADER_CONFIG) begin
      header_epoch <= fetched.header_epoch;
      header_late <= fetched.header_late;
      header_overrun <= fetched.header_overrun;
    end
  end

  assign header_clip = fetched_config.header_clip;

endmodule
