// Coherent sums of every slot and tap in four banks, with one read-add-write lane per bank.
// At each burst end (phase 2, edge T) the lanes read word j of the slot at T + 2j from all four
// banks, add the dump register's partial sums and write the word back at T + 2j + 2. At an
// epoch end the fold reads word p at T + 3 + 2p from bank p mod 4, on the odd edges that the
// lanes leave free, and the 4:1 bank select is registered right behind the macro outputs.
module coherent_store
  import corr_pkg::*;
#(
  parameter int TAPS = TAP_COUNT
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic [4:0]                phase,

  input  logic                      end_running,
  input  logic [3:0]                end_slot,
  input  logic [2:0]                end_shift,
  input  logic                      end_first,
  // verilator lint_off UNUSEDSIGNAL
  input  burst_end_t                burst_end,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [TAPS-1:0][11:0]     dump_i,
  input  logic [TAPS-1:0][11:0]     dump_q,

  output logic                      fold_valid,
  output logic [31:0]               fold_tap,
  output logic [3:0]                fold_slot,
  output logic [3:0]                fold_index,
  output logic                      fold_first,
  output logic                      fold_last,
  output logic [2:0]                fold_shift,

  output logic                      clip_valid,
  output logic [3:0]                clip_slot
);

  localparam int WORD_COUNT = TAPS / 2;
  localparam int BANK_WORDS = TAPS / 8;

  // Bank ports
  logic [LANES-1:0]        read_enable;
  logic [5:0]              read_address;
  logic [LANES-1:0][63:0]  read_data;
  logic                    write_enable;
  logic [5:0]              write_address;
  logic [LANES-1:0][63:0]  write_data;

  for (genvar b = 0; b < LANES; b++) begin : banks
    coherent_bank bank (
      .clk           (clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_address),
      .read_data     (read_data[b]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[b])
    );
  end

  // Fold front, loaded after the burst-end registers
  logic       front_active;
  logic [3:0] front_slot;
  logic       front_first;
  logic       front_last;
  logic [2:0] front_shift;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      front_active <= 1'b0;
    end else if (phase == PHASE_FOLD_START) begin
      front_active <= burst_end.running && burst_end.epoch_end;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_FOLD_START) begin
      front_slot <= burst_end.slot;
      front_first <= burst_end.first_integration;
      front_last <= burst_end.last_epoch;
      front_shift <= burst_end.noncoherent_shift;
    end
  end

  // Read schedule
  // The port registers take lane reads on odd phases 1 to 7 and fold reads on even phases 4
  // to 2 of the next burst, so the two never meet on one edge.
  logic [3:0] lane_step;
  logic       lane_issue;
  logic [3:0] fold_step;
  logic       fold_issue;

  assign lane_step = 4'((phase - 5'd1) >> 1);
  assign lane_issue = end_running && phase[0] && (int'(lane_step) < BANK_WORDS);
  assign fold_step = phase[4:1] - 4'd2;
  assign fold_issue = front_active && !phase[0] && (int'(fold_step) < WORD_COUNT);

  logic       lane_read;
  logic [1:0] lane_word;
  logic       fold_read;
  logic [1:0] fold_bank;
  logic [3:0] fold_read_index;
  logic [3:0] fold_read_slot;
  logic       fold_read_first;
  logic       fold_read_last;
  logic [2:0] fold_read_shift;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable <= '0;
      lane_read <= 1'b0;
      fold_read <= 1'b0;
    end else begin
      lane_read <= lane_issue;
      fold_read <= fold_issue;
      if (lane_issue) begin
        read_enable <= '1;
      end else if (fold_issue) begin
        read_enable <= LANES'(1) << fold_step[1:0];
      end else begin
        read_enable <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_issue) begin
      read_address <= 6'(end_slot * BANK_WORDS + int'(lane_step));
    end else begin
      read_address <= 6'(front_slot * BANK_WORDS + int'(fold_step[3:2]));
    end
    lane_word <= lane_step[1:0];
    fold_bank <= fold_step[1:0];
    fold_read_index <= fold_step;
    fold_read_slot <= front_slot;
    fold_read_first <= front_first;
    fold_read_last <= front_last;
    fold_read_shift <= front_shift;
  end

  // Read data cycle
  // Each lane has its own copy of the word select, the coherent shift and the first-burst
  // flag, because each drives a lane's 48 partial-sum bits; the copies carry keep attributes.
  (* keep *) logic [LANES-1:0][1:0] lane_add_word;
  (* keep *) logic [LANES-1:0][2:0] lane_shift;
  (* keep *) logic [LANES-1:0]      lane_first;

  logic       lane_add;
  logic       fold_select;
  logic [1:0] fold_select_bank;
  logic [3:0] fold_select_index;
  logic [3:0] fold_select_slot;
  logic       fold_select_first;
  logic       fold_select_last;
  logic [2:0] fold_select_shift;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_add <= 1'b0;
      fold_select <= 1'b0;
    end else begin
      lane_add <= lane_read;
      fold_select <= fold_read;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    lane_add_word <= {LANES{lane_word}};
    lane_shift <= {LANES{(end_shift > 3'd4) ? 3'd4 : end_shift}};
    lane_first <= {LANES{end_first}};
  end

  always_ff @(posedge clk) begin
    fold_select_bank <= fold_bank;
    fold_select_index <= fold_read_index;
    fold_select_slot <= fold_read_slot;
    fold_select_first <= fold_read_first;
    fold_select_last <= fold_read_last;
    fold_select_shift <= fold_read_shift;
  end

  // Coherent shift with rounding
  // Shifts of 5 to 7 act as 4. (P + 2^(c-1)) >> c equals (P >>> c) plus bit c-1 of P, so the
  // rounding becomes the lane adder's carry and only the 16 values added in one cycle pass a
  // shifter.

  function automatic logic [11:0] shifted(input logic [11:0] value, input logic [2:0] amount);
    return $signed(value) >>> amount;
  endfunction

  function automatic logic round_bit(input logic [11:0] value, input logic [2:0] amount);
    return (amount == 3'd0) ? 1'b0 : value[4'(amount) - 4'd1];
  endfunction

  // Lanes: add the dump's partial sums and saturate
  logic [LANES-1:0][63:0] lane_sum;
  logic [LANES-1:0][3:0]  lane_saturated;

  for (genvar b = 0; b < LANES; b++) begin : lanes
    logic [63:0]      base;
    logic [3:0][11:0] raw;
    logic [3:0][11:0] partial;
    logic [3:0]       round;
    int               tap;

    assign base = lane_first[b] ? 64'd0 : read_data[b];
    assign tap = 8 * int'(lane_add_word[b]) + 2 * b;
    assign raw[0] = dump_i[tap];
    assign raw[1] = dump_q[tap];
    assign raw[2] = dump_i[tap + 1];
    assign raw[3] = dump_q[tap + 1];

    for (genvar h = 0; h < 4; h++) begin : values
      assign partial[h] = shifted(raw[h], lane_shift[b]);
      assign round[h] = round_bit(raw[h], lane_shift[b]);
    end

    for (genvar h = 0; h < 4; h++) begin : halves
      saturating_add #(
        .WIDTH   (16),
        .ADDEND  (12)
      ) adder (
        .sum_in    (base[16*h +: 16]),
        .addend    (partial[h]),
        .carry     (round[h]),
        .sum_out   (lane_sum[b][16*h +: 16]),
        .saturated (lane_saturated[b][h])
      );
    end
  end

  // Saturation is registered per lane beside the write data and collected one cycle later,
  // off the adders' path. The clip flags reach the link at T + 3 to T + 9, after the restart
  // of an integration's flags at T + 1 and long before the profile is queued at T + 40.
  logic [LANES-1:0] lane_clip;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
      clip_valid <= 1'b0;
    end else begin
      write_enable <= lane_add;
      clip_valid <= write_enable && (|lane_clip);
    end
  end

  logic lane_clock;

  clock_gate lane_gate (
    .clk         (clk),
    .enable      (lane_add),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    write_address <= 6'(end_slot * BANK_WORDS + int'(lane_add_word[0]));
    write_data <= lane_sum;
    for (int b = 0; b < LANES; b++) begin
      lane_clip[b] <= |lane_saturated[b];
    end
  end

  always_ff @(posedge clk) begin
    clip_slot <= end_slot;
  end

  // Fold bank select, registered at once behind the macro outputs
  // One cycle later the word's high tap moves down, so the squarer always takes bits 31:0.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= fold_select;
    end
  end

  logic [63:0] fold_word;
  logic        select_clock;
  logic        select_enable;

  assign select_enable = fold_select || fold_valid;

  clock_gate select_gate (
    .clk         (clk),
    .enable      (select_enable),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    if (fold_select) begin
      fold_word <= read_data[fold_select_bank];
    end else begin
      fold_word[31:0] <= fold_word[63:32];
    end
  end

  assign fold_tap = fold_word[31:0];

  always_ff @(posedge select_clock) begin
    if (fold_select) begin
      fold_index <= fold_select_index;
      fold_slot <= fold_select_slot;
      fold_first <= fold_select_first;
      fold_last <= fold_select_last;
      fold_shift <= fold_select_shift;
    end
  end

endmodule
