// Teager-Kaiser first-path detector on one buffered power profile at a time.
// We normalize the profile to 16 bits with the shift that its largest power needs, then
// read it two taps a cycle through four pipelined 16x16 multipliers and keep every
// operator output. The threshold is taken from the largest output, all taps are compared
// at once, and the early and late powers around the first path are read last. A profile
// takes 29 cycles from start to hand-over, after which its buffer is released. The
// record's word 0 and, for an exported channel, the words of the read pass also go to the
// tracking interface.
module first_path_detector
  import ndola_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             scan_en,

  input  logic [7:0]       threshold_fraction,
  input  logic [2:0]       discriminator_spacing,

  input  logic             profile_valid,
  input  profile_context_t profile_context,
  input  logic [31:0]      profile_maximum,
  output logic [3:0]       read_word,
  input  logic [63:0]      read_data,
  output logic             profile_release,

  output logic             stream_valid,
  output logic             stream_first,
  output logic             stream_exported,
  output logic [4:0]       stream_index,
  output logic [63:0]      stream_data,

  output logic             detection_valid,
  input  logic             detection_ready,
  output detection_t       detection
);

  localparam int LAST_STEP = 28;

  // Step counter
  logic       active;
  logic [4:0] step;
  logic       starting;
  logic       handing_over;

  assign starting = !active && profile_valid;
  assign handing_over = active && (step == 5'(LAST_STEP)) && (!detection_valid || detection_ready);
  assign profile_release = handing_over;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      active <= 1'b0;
      step <= '0;
    end else if (starting) begin
      active <= 1'b1;
      step <= 5'd1;
    end else if (handing_over) begin
      active <= 1'b0;
      step <= '0;
    end else if (active && step != 5'(LAST_STEP)) begin
      step <= step + 5'd1;
    end
  end

  // Settings and normalization shift, taken at the start
  logic [4:0] shift_needed;
  logic [4:0] normal_shift;
  logic [8:0] fraction;
  logic [2:0] spacing;

  always_comb begin
    shift_needed = '0;
    for (int i = 16; i < 32; i++) begin
      if (profile_maximum[i]) begin
        shift_needed = 5'(i - 15);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (starting) begin
      normal_shift <= shift_needed;
      fraction <= (threshold_fraction == 8'd0) ? 9'd256 : {1'b0, threshold_fraction};
      spacing <= (discriminator_spacing == 3'd0) ? 3'd1 : discriminator_spacing;
    end
  end

  // Word reads: the pass over words 0 to 15, then the early and late words
  logic [4:0]  early_tap;
  logic [4:0]  late_tap;
  logic [63:0] word;

  always_comb begin
    if (step < 5'd16) begin
      read_word = 4'(step);
    end else if (step == 5'd26) begin
      read_word = 4'(early_tap >> 1);
    end else begin
      read_word = 4'(late_tap >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    word <= read_data;
  end

  // Record stream: word 0 at the start, then power word w while word holds it
  // The tracking interface answers with the record's last word, 19 cycles after the start,
  // so the answer reaches the profile context well before the hand-over takes it.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= starting || (active && step <= 5'(POWER_WORDS) && profile_context.exported);
    end
  end

  always_ff @(posedge core_clk) begin
    stream_first <= starting;
    stream_exported <= profile_context.exported;
    stream_index <= starting ? 5'd0 : step + 5'd1;
    stream_data <= starting ? {profile_context.link, profile_context.header[63:56], 5'd0, profile_context.header[47:0]} : word;
  end

  // Normalization, one word behind the read
  logic [1:0][15:0] q_current;
  logic [1:0][15:0] q_previous;
  logic [15:0]      shifted_low;
  logic [15:0]      shifted_high;

  assign shifted_low = 16'(word[31:0] >> normal_shift);
  assign shifted_high = 16'(word[63:32] >> normal_shift);

  always_ff @(posedge core_clk) begin
    q_current <= {shifted_high, shifted_low};
    q_previous <= q_current;
  end

  // Teager-Kaiser products
  // With q_current holding taps 2r and 2r+1 and q_previous taps 2r-2 and 2r-1, this pair
  // gives the operator at k = 2r-1 and k = 2r. Each 16x16 product is split into two 16x8
  // halves here and summed in the next stage.
  logic [23:0] odd_square_low;
  logic [23:0] odd_square_high;
  logic [23:0] odd_cross_low;
  logic [23:0] odd_cross_high;
  logic [23:0] even_square_low;
  logic [23:0] even_square_high;
  logic [23:0] even_cross_low;
  logic [23:0] even_cross_high;

  always_ff @(posedge core_clk) begin
    odd_square_low <= {8'd0, q_previous[1]} * {16'd0, q_previous[1][7:0]};
    odd_square_high <= {8'd0, q_previous[1]} * {16'd0, q_previous[1][15:8]};
    odd_cross_low <= {8'd0, q_previous[0]} * {16'd0, q_current[0][7:0]};
    odd_cross_high <= {8'd0, q_previous[0]} * {16'd0, q_current[0][15:8]};
    even_square_low <= {8'd0, q_current[0]} * {16'd0, q_current[0][7:0]};
    even_square_high <= {8'd0, q_current[0]} * {16'd0, q_current[0][15:8]};
    even_cross_low <= {8'd0, q_previous[1]} * {16'd0, q_current[1][7:0]};
    even_cross_high <= {8'd0, q_previous[1]} * {16'd0, q_current[1][15:8]};
  end

  // Operator outputs of the pair, 33-bit signed
  // The true difference lies within +-(2^32 - 1), so 33-bit arithmetic gives it exactly.
  logic [32:0] odd_psi;
  logic [32:0] even_psi;

  always_ff @(posedge core_clk) begin
    odd_psi <= {9'd0, odd_square_low} + {1'd0, odd_square_high, 8'd0} - {9'd0, odd_cross_low} - {1'd0, odd_cross_high, 8'd0};
    even_psi <= {9'd0, even_square_low} + {1'd0, even_square_high, 8'd0} - {9'd0, even_cross_low} - {1'd0, even_cross_high, 8'd0};
  end

  // Operator store, one clock gate per pair
  // Pair r (1 to 15) reaches the store at step r + 4.
  logic [TAPS-2:1][32:0] psi;

  for (genvar r = 1; r < POWER_WORDS; r++) begin : pairs
    logic        pair_clock;
    logic        pair_write;
    logic [32:0] odd_stored;
    logic [32:0] even_stored;

    assign pair_write = active && (step == 5'(r + 4));

    clock_gate pair_gate (
      .clk         (core_clk),
      .enable      (pair_write),
      .test_enable (scan_en),
      .gated_clk   (pair_clock)
    );

    always_ff @(posedge pair_clock) begin
      odd_stored <= odd_psi;
      even_stored <= even_psi;
    end

    assign psi[2 * r - 1] = odd_stored;
    assign psi[2 * r] = even_stored;
  end

  // Largest operator output
  logic [32:0] pair_maximum;
  logic [32:0] psi_maximum;

  always_ff @(posedge core_clk) begin
    pair_maximum <= ($signed(even_psi) > $signed(odd_psi)) ? even_psi : odd_psi;
    if (step == 5'd6) begin
      psi_maximum <= pair_maximum;
    end else if (step > 5'd6 && step <= 5'd20 && $signed(pair_maximum) > $signed(psi_maximum)) begin
      psi_maximum <= pair_maximum;
    end
  end

  // Threshold, 256 * psi >= F * psi_max taken as psi >= ceil(F * psi_max / 256)
  logic [39:0] threshold_product;
  logic [32:0] threshold;
  logic        positive_maximum;

  assign positive_maximum = !psi_maximum[32] && (psi_maximum[31:0] != 32'd0);

  always_ff @(posedge core_clk) begin
    if (fraction[8]) begin
      threshold_product <= {psi_maximum[31:0], 8'd0};
    end else begin
      threshold_product <= {8'd0, psi_maximum[31:0]} * {32'd0, fraction[7:0]};
    end
  end

  always_ff @(posedge core_clk) begin
    threshold <= 33'(({1'b0, threshold_product} + 41'd255) >> 8);
  end

  // Compare every tap, then take the earliest
  logic [TAPS-2:1] reached;
  logic [TAPS-2:1] hits;
  logic [4:0]      first_tap;
  logic            first_found;

  for (genvar k = 1; k <= TAPS - 2; k++) begin : compares
    assign reached[k] = $signed({psi[k][32], psi[k]}) >= $signed({1'b0, threshold});
  end

  always_ff @(posedge core_clk) begin
    hits <= reached;
  end

  logic [4:0] earliest;

  always_comb begin
    earliest = '0;
    for (int k = TAPS - 2; k >= 1; k--) begin
      if (hits[k]) begin
        earliest = 5'(k);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (step == 5'd24) begin
      first_found <= positive_maximum && (|hits) && !profile_context.header[59];
      first_tap <= earliest;
    end
  end

  // Early and late taps, clamped to the profile
  logic [5:0] late_sum;

  assign late_sum = {1'b0, first_tap} + {3'd0, spacing};

  always_ff @(posedge core_clk) begin
    if (step == 5'd25) begin
      early_tap <= (first_tap >= {2'd0, spacing}) ? first_tap - {2'd0, spacing} : 5'd0;
      late_tap <= (late_sum > 6'(TAPS - 1)) ? 5'(TAPS - 1) : 5'(late_sum);
    end
  end

  logic [31:0] early_power;
  logic [31:0] late_power;

  assign late_power = late_tap[0] ? word[63:32] : word[31:0];

  always_ff @(posedge core_clk) begin
    if (step == 5'd27) begin
      early_power <= early_tap[0] ? word[63:32] : word[31:0];
    end
  end

  // Hand-over to the discriminator
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      detection_valid <= 1'b0;
    end else if (handing_over) begin
      detection_valid <= 1'b1;
    end else if (detection_ready) begin
      detection_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (handing_over) begin
      detection.profile <= profile_context;
      detection.found <= first_found;
      detection.first_path <= first_found ? first_tap : 5'd0;
      detection.spacing <= spacing;
      detection.early <= early_power;
      detection.late <= late_power;
    end
  end

endmodule
