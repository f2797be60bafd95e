// Code NCO, the two LFSRs, the chip history and the tap selector of the active slot.
// The context loads at the burst's load edge and advances once for every real sample: the
// fractional code phase takes the effective rate (code rate plus the epoch's offset), and a
// carry out steps the registers by one chip. The selector gives every tap its chip for the
// current sample, registered beside the wiped-off sample.
module code_generator
  import corr_pkg::*;
#(
  parameter int TAPS = TAP_COUNT
) (
  input  logic            clk,
  input  logic            scan_en,

  input  logic            load,
  input  logic            restart,
  // The context takes only the code fields of the state and configuration entries.
  // verilator lint_off UNUSEDSIGNAL
  input  state_entry_t    fetched,
  input  slot_config_t    configuration,
  // verilator lint_on UNUSEDSIGNAL
  input  logic            sample_valid,

  output logic [TAPS-1:0] chips,

  output logic [24:0]     final_code_phase,
  output logic [13:0]     final_register_a,
  output logic [13:0]     final_register_b,
  output logic [13:0]     final_chip_index,
  output logic [3:0]      final_history,
  output logic            final_boundary
);

  // Slot constants, loaded once per burst
  logic [24:0] rate;
  logic [13:0] a_feedback;
  logic [13:0] b_feedback;
  logic [3:0]  a_output;
  logic [3:0]  b_output0;
  logic [3:0]  b_output1;
  logic [13:0] b_initial;
  logic [13:0] last_chip;
  logic [13:0] a_restart_chip;
  logic [3:0]  epoch_length;

  logic constants_clock;

  clock_gate constants_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (constants_clock)
  );

  always_ff @(posedge constants_clock) begin
    rate <= fetched.code_rate + (restart ? 25'd0 : 25'($signed(fetched.offset)));
    a_feedback <= configuration.a_feedback;
    b_feedback <= configuration.b_feedback;
    a_output <= configuration.a_output;
    b_output0 <= configuration.b_output0;
    b_output1 <= configuration.b_output1;
    b_initial <= configuration.b_initial;
    last_chip <= configuration.code_length - 14'd1;
    a_restart_chip <= configuration.a_short - 14'd1;
    epoch_length <= configuration.epoch_length;
  end

  // Running state
  logic [24:0] code_phase;
  logic [13:0] register_a;
  logic [13:0] register_b;
  logic [13:0] chip_index;
  logic [3:0]  history;
  logic        boundary;

  // Generator chip
  // Output stages 14 and 15 contribute zero.
  function automatic logic stage_bit(input logic [13:0] register, input logic [3:0] stage);
    return (stage < 4'd14) ? register[stage] : 1'b0;
  endfunction

  logic chip;

  assign chip = stage_bit(register_a, a_output) ^ stage_bit(register_b, b_output0) ^ stage_bit(register_b, b_output1);

  // One sample
  logic [25:0] phase_sum;
  logic        advance;
  logic        period_end;
  logic        a_restart;
  logic        epoch_mark;
  logic [13:0] a_stepped;
  logic [13:0] b_stepped;

  assign phase_sum = {1'b0, code_phase} + {1'b0, rate};
  assign advance = sample_valid && phase_sum[25];
  assign period_end = (chip_index == last_chip);
  assign a_restart = (chip_index == a_restart_chip);
  // An epoch mark falls where the next chip index is a multiple of 2^k, that is where the low
  // k bits of the current one are all ones.
  logic        epoch_enable;
  logic [12:0] epoch_mask;

  assign epoch_enable = (epoch_length != 4'd0) && (epoch_length <= 4'd13);
  assign epoch_mask = 13'((14'd1 << epoch_length) - 14'd1);
  assign epoch_mark = epoch_enable && ((chip_index[12:0] & epoch_mask) == epoch_mask);
  assign a_stepped = {register_a[12:0], ^(register_a & a_feedback)};
  assign b_stepped = {register_b[12:0], ^(register_b & b_feedback)};

  always_comb begin
    final_code_phase = sample_valid ? phase_sum[24:0] : code_phase;
    final_register_a = register_a;
    final_register_b = register_b;
    final_chip_index = chip_index;
    final_history = history;
    final_boundary = boundary;
    if (advance) begin
      final_history = {history[2:0], chip};
      final_boundary = boundary || period_end || epoch_mark;
      if (period_end) begin
        final_chip_index = 14'd0;
        final_register_a = '1;
        final_register_b = b_initial;
      end else begin
        final_chip_index = chip_index + 14'd1;
        final_register_a = a_restart ? '1 : a_stepped;
        final_register_b = b_stepped;
      end
    end
  end

  logic state_clock;
  logic state_enable;

  assign state_enable = load || sample_valid;

  clock_gate state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (load) begin
      code_phase <= restart ? 25'd0 : fetched.code_phase;
      register_a <= restart ? '1 : fetched.register_a;
      register_b <= restart ? configuration.b_initial : fetched.register_b;
      chip_index <= restart ? 14'd0 : fetched.chip_index;
      history <= restart ? 4'd0 : fetched.history;
      boundary <= 1'b0;
    end else begin
      code_phase <= final_code_phase;
      register_a <= final_register_a;
      register_b <= final_register_b;
      chip_index <= final_chip_index;
      history <= final_history;
      boundary <= final_boundary;
    end
  end

  // Tap selector
  // Tap k takes the chip floor((u + TAPS/2 - k) / 8) places after the prompt, where u is the
  // top three bits of the code phase.
  logic [4:0]      candidates;
  logic [2:0]      fraction;
  logic [TAPS-1:0] selected;

  assign candidates = {history[3], history[2], history[1], history[0], chip};
  assign fraction = code_phase[24:22];

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      int distance;
      int place;
      distance = int'(fraction) + TAPS / 2 - k;
      place = distance >>> 3;
      selected[k] = candidates[2 - place];
    end
  end

  always_ff @(posedge clk) begin
    chips <= selected;
  end

endmodule
