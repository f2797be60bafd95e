// Profile collection from the eight partition links into two profile buffers.
// Each link has its own register slice, and its prof_ready comes from a register that a
// round-robin arbiter sets only when a buffer is free. Once set, it stays high until the
// last word has passed, so a profile is never stalled after its header. The tracking
// interface's answer for the record lands in the context of the buffer being detected.
module profile_collector
  import ndola_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset_n,
  input  logic                   scan_en,

  input  logic [7:0]             prof_valid,
  output logic [7:0]             prof_ready,
  input  logic [7:0]             prof_last,
  input  logic [7:0][63:0]       prof_data,

  input  logic [CHANNELS-1:0]    profile_export,

  input  logic                   reply_valid,
  input  logic                   reply_accepted,
  input  logic [7:0]             reply_drops,

  output logic                   profile_valid,
  output profile_context_t       profile_context,
  output logic [31:0]            profile_maximum,
  input  logic [3:0]             read_word,
  output logic [63:0]            read_data,
  input  logic                   profile_release
);

  // Link slices
  logic [7:0]       link_ready;
  logic [7:0]       link_request;
  logic [7:0]       link_valid;
  logic [7:0]       link_last;
  logic [7:0][63:0] link_data;
  logic [7:0]       link_transfer;
  logic [7:0]       grant;

  assign link_transfer = prof_valid & link_ready;
  assign prof_ready = link_ready;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      link_ready <= '0;
      link_request <= '0;
      link_valid <= '0;
      link_last <= '0;
    end else begin
      link_request <= prof_valid & ~link_ready;
      link_valid <= link_transfer;
      link_last <= link_transfer & prof_last;
      link_ready <= grant | (link_ready & ~(link_transfer & prof_last));
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : links
    logic link_clock;

    clock_gate link_gate (
      .clk         (core_clk),
      .enable      (link_transfer[p]),
      .test_enable (scan_en),
      .gated_clk   (link_clock)
    );

    logic [63:0] held_data;

    always_ff @(posedge link_clock) begin
      held_data <= prof_data[p];
    end

    assign link_data[p] = held_data;
  end

  // Word register at the spine centre
  // Only the granted link can hold a word, so an OR of the gated slices selects it.
  logic [63:0] merged_data;
  logic        word_valid;
  logic        word_last;
  logic [63:0] word_data;
  logic [4:0]  word_count;

  always_comb begin
    merged_data = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      merged_data = merged_data | ({64{link_valid[p]}} & link_data[p]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
      word_count <= '0;
    end else begin
      word_valid <= |link_valid;
      word_last <= |link_last;
      if (word_valid) begin
        word_count <= word_last ? 5'd0 : word_count + 5'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    word_data <= merged_data;
  end

  // Buffer state
  logic [1:0]             full;
  logic                   fill_select;
  logic                   detect_select;
  logic                   busy;
  logic [2:0]             grant_index;
  logic                   done_delayed;
  logic                   done_final;
  profile_context_t [1:0] context_store;
  logic [31:0]            maximum [2];

  logic header_word;
  logic power_word;

  assign header_word = word_valid && (word_count == 5'd0);
  assign power_word = word_valid && (word_count != 5'd0);

  // Round-robin choice, starting after the link granted last
  logic [2:0] chosen;
  logic       any_request;
  logic [2:0] candidate;

  always_comb begin
    chosen = grant_index;
    any_request = 1'b0;
    candidate = grant_index;
    for (int i = 1; i <= PARTITIONS; i++) begin
      candidate = grant_index + 3'(i);
      if (!any_request && link_request[candidate]) begin
        chosen = candidate;
        any_request = 1'b1;
      end
    end
  end

  logic grant_now;

  assign grant_now = !busy && !full[fill_select] && any_request;

  // Grants and buffer hand-over
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      grant <= '0;
      grant_index <= '0;
      busy <= 1'b0;
      full <= '0;
      fill_select <= 1'b0;
      detect_select <= 1'b0;
      done_delayed <= 1'b0;
      done_final <= 1'b0;
    end else begin
      grant <= '0;
      if (grant_now) begin
        grant[chosen] <= 1'b1;
        grant_index <= chosen;
        busy <= 1'b1;
      end
      done_delayed <= word_valid && word_last;
      done_final <= done_delayed;
      if (done_final) begin
        busy <= 1'b0;
        full[fill_select] <= 1'b1;
        fill_select <= !fill_select;
      end
      if (profile_release) begin
        full[detect_select] <= 1'b0;
        detect_select <= !detect_select;
      end
    end
  end

  // Profile context
  logic [6:0] channel;

  assign channel = {grant_index, word_data[63:60]};

  for (genvar b = 0; b < 2; b++) begin : contexts
    logic [63:0] header;
    logic [2:0]  link;
    logic        exported;
    logic        accepted;
    logic [7:0]  drops;

    always_ff @(posedge core_clk) begin
      if (header_word && fill_select == 1'(b)) begin
        header <= word_data;
        link <= grant_index;
        exported <= profile_export[channel];
      end
      if (reply_valid && detect_select == 1'(b)) begin
        accepted <= reply_accepted;
        drops <= reply_drops;
      end
    end

    assign context_store[b] = {header, link, exported, accepted, drops};
  end

  // Largest power of the profile, two pipeline steps behind the words
  logic [31:0] pair_maximum;
  logic        pair_valid;
  logic        pair_first;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= power_word;
    end
  end

  always_ff @(posedge core_clk) begin
    pair_maximum <= (word_data[63:32] > word_data[31:0]) ? word_data[63:32] : word_data[31:0];
    pair_first <= (word_count == 5'd1);
  end

  // One comparison serves both buffers, against the maximum of the one being filled.
  logic [31:0] fill_maximum;
  logic        larger;

  assign fill_maximum = fill_select ? maximum[1] : maximum[0];
  assign larger = pair_first || (pair_maximum > fill_maximum);

  for (genvar b = 0; b < 2; b++) begin : maxima
    always_ff @(posedge core_clk) begin
      if (pair_valid && fill_select == 1'(b) && larger) begin
        maximum[b] <= pair_maximum;
      end
    end
  end

  // Profile buffers, one clock gate per word
  logic [63:0] buffer_zero [POWER_WORDS];
  logic [63:0] buffer_one [POWER_WORDS];

  for (genvar b = 0; b < 2; b++) begin : buffers
    for (genvar w = 0; w < POWER_WORDS; w++) begin : words
      logic        word_clock;
      logic        word_write;
      logic [63:0] stored;

      assign word_write = power_word && (fill_select == 1'(b)) && (word_count == 5'(w + 1));

      clock_gate word_gate (
        .clk         (core_clk),
        .enable      (word_write),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
      );

      always_ff @(posedge word_clock) begin
        stored <= word_data;
      end

      if (b == 0) begin : zero
        assign buffer_zero[w] = stored;
      end else begin : one
        assign buffer_one[w] = stored;
      end
    end
  end

  // Detector side
  assign profile_valid = detect_select ? full[1] : full[0];
  assign profile_context = detect_select ? context_store[1] : context_store[0];
  assign profile_maximum = detect_select ? maximum[1] : maximum[0];

  // Read port, an AND-OR over both buffers with one decoded select per stored word
  // It needs about half the cells of a multiplexer tree of the same depth.
  logic [1:0][POWER_WORDS-1:0] read_select;

  always_comb begin
    for (int w = 0; w < POWER_WORDS; w++) begin
      read_select[0][w] = !detect_select && (read_word == 4'(w));
      read_select[1][w] = detect_select && (read_word == 4'(w));
    end
  end

  always_comb begin
    read_data = '0;
    for (int w = 0; w < POWER_WORDS; w++) begin
      read_data = read_data | ({64{read_select[0][w]}} & buffer_zero[w]) | ({64{read_select[1][w]}} & buffer_one[w]);
    end
  end

endmodule
