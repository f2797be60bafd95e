// Noncoherent power sums: squarer, read-add-write of the noncoherent bank and profile readout.
// Each folded word arrives every second cycle and is squared one tap per cycle, in two
// pipeline steps of 8-bit partial products. The bank's single port reads word p on an even
// edge and writes it three edges later, so a fold keeps the port busy on every edge of its
// 32 cycles. Readout reads go to the edges that no fold needs.
module noncoherent_store
  import corr_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        fold_valid,
  input  logic [31:0] fold_tap,
  input  logic [3:0]  fold_slot,
  input  logic [3:0]  fold_index,
  input  logic        fold_first,
  input  logic        fold_last,
  input  logic [2:0]  fold_shift,

  input  logic        readout_request,
  input  logic [7:0]  readout_address,
  output logic        readout_grant,
  output logic        readout_valid,
  output logic [63:0] readout_data,

  output logic        clip_valid,
  output logic [3:0]  clip_slot,
  output logic        profile_done,
  output logic [3:0]  profile_slot
);

  typedef struct packed {
    logic [3:0] slot;
    logic [3:0] index;
    logic       last;
  } word_tag_t;

  word_tag_t fold_tag;

  assign fold_tag = {fold_slot, fold_index, fold_last};

  // The folded word shows its low tap in bits 31:0 in its first cycle and its high tap in
  // its second.
  logic        second_half;
  logic [31:0] tap_value;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_half <= 1'b0;
    end else begin
      second_half <= fold_valid;
    end
  end

  assign tap_value = fold_tap;

  // Squarer step 1: 8-bit partial products of I and Q
  logic signed [7:0]  high_i;
  logic signed [7:0]  high_q;
  logic [7:0]         low_i;
  logic [7:0]         low_q;

  assign high_i = $signed(tap_value[15:8]);
  assign low_i = tap_value[7:0];
  assign high_q = $signed(tap_value[31:24]);
  assign low_q = tap_value[23:16];

  logic               product_valid;
  logic               product_high;
  word_tag_t          product_tag;
  logic [2:0]         product_shift;
  logic signed [15:0] high_square_i;
  logic signed [15:0] high_square_q;
  logic signed [16:0] cross_i;
  logic signed [16:0] cross_q;
  logic [15:0]        low_square_i;
  logic [15:0]        low_square_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= fold_valid || second_half;
    end
  end

  always_ff @(posedge clk) begin
    product_high <= second_half;
    product_tag <= fold_tag;
    product_shift <= fold_shift;
    high_square_i <= high_i * high_i;
    high_square_q <= high_q * high_q;
    cross_i <= high_i * $signed({1'b0, low_i});
    cross_q <= high_q * $signed({1'b0, low_q});
    low_square_i <= low_i * low_i;
    low_square_q <= low_q * low_q;
  end

  // Squarer step 2: tap power
  // The partial products are signed, the total is not: it fits 32 bits, so we add modulo 2^32.
  logic [31:0] power_sum;

  assign power_sum = ((32'(high_square_i) + 32'(high_square_q)) << 16)
                   + ((32'(cross_i) + 32'(cross_q)) << 9)
                   + 32'(low_square_i) + 32'(low_square_q);

  logic        power_valid;
  logic        power_high;
  word_tag_t   power_tag;
  logic [31:0] power;
  logic [31:0] power_low;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= product_valid;
    end
  end

  // The integration shift is applied here, so the add step below has only its adder.
  always_ff @(posedge clk) begin
    power_high <= product_high;
    power_tag <= product_tag;
    power <= power_sum >> product_shift;
    if (power_valid && !power_high) begin
      power_low <= power;
    end
  end

  // Add step: both taps of the word against the word read from the bank
  logic        add_now;
  logic [63:0] stored;
  logic [63:0] base;
  logic [63:0] sum;
  logic [1:0]  saturated;

  assign add_now = power_valid && power_high;
  assign base = stored;

  always_comb begin
    logic [32:0] total_low;
    logic [32:0] total_high;
    total_low = {1'b0, base[31:0]} + {1'b0, power_low};
    total_high = {1'b0, base[63:32]} + {1'b0, power};
    saturated = {total_high[32], total_low[32]};
    sum[31:0] = total_low[32] ? 32'hffff_ffff : total_low[31:0];
    sum[63:32] = total_high[32] ? 32'hffff_ffff : total_high[31:0];
  end

  // Port schedule
  // Fold reads come on odd edges and fold writes on even edges, so they never meet.
  logic fold_read_now;

  assign fold_read_now = fold_valid && !fold_first;
  assign readout_grant = readout_request && !add_now && !fold_read_now;

  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_address;
  logic [63:0] port_data;
  logic [63:0] port_read_data;

  noncoherent_bank bank (
    .clk          (clk),
    .enable       (port_enable),
    .write_enable (port_write),
    .address      (port_address),
    .write_data   (port_data),
    .read_data    (port_read_data)
  );

  logic read_for_readout;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      read_for_readout <= 1'b0;
    end else begin
      port_enable <= add_now || fold_read_now || readout_grant;
      port_write <= add_now;
      read_for_readout <= readout_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (add_now) begin
      port_address <= {power_tag.slot, power_tag.index};
    end else if (fold_read_now) begin
      port_address <= {fold_slot, fold_index};
    end else begin
      port_address <= readout_address;
    end
  end

  logic sum_clock;

  clock_gate sum_gate (
    .clk         (clk),
    .enable      (add_now),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    port_data <= sum;
  end

  // Fold read data register
  // The first epoch of an integration reads nothing and loads zeros here instead, so the add
  // step needs no select in front of its adder. Readout data go straight to the link.
  logic base_request;
  logic base_zero_request;
  logic base_load;
  logic base_zero;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      base_request <= 1'b0;
      base_load <= 1'b0;
      readout_valid <= 1'b0;
    end else begin
      base_request <= fold_valid;
      base_load <= base_request;
      readout_valid <= port_enable && !port_write && read_for_readout;
    end
  end

  always_ff @(posedge clk) begin
    base_zero_request <= fold_first;
    base_zero <= base_zero_request;
  end

  logic stored_clock;

  clock_gate stored_gate (
    .clk         (clk),
    .enable      (base_load),
    .test_enable (scan_en),
    .gated_clk   (stored_clock)
  );

  always_ff @(posedge stored_clock) begin
    stored <= base_zero ? 64'd0 : port_read_data;
  end

  assign readout_data = port_read_data;

  // Clip and profile completion
  logic last_written;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clip_valid <= 1'b0;
      last_written <= 1'b0;
      profile_done <= 1'b0;
    end else begin
      clip_valid <= add_now && (|saturated);
      last_written <= add_now && power_tag.last && (power_tag.index == 4'(WORDS - 1));
      profile_done <= last_written;
    end
  end

  always_ff @(posedge clk) begin
    clip_slot <= power_tag.slot;
    if (last_written) begin
      profile_slot <= clip_slot;
    end
  end

endmodule
