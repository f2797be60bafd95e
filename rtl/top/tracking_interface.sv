// Tracking interface: measurement records out and rate updates in, at the east pins.
// Word 0 and any exported power words are written into the 40-word measurement FIFO
// while the detector reads the profile, and word 1 is written last through the same write
// port, which commits the record to the reader. Each word must find room for the record
// so far, word 1's place included, or the record is dropped and counted. The outputs come
// straight from flops. trk_meas_ready only selects whether the pin register and its skid
// register load, and the other trk_* inputs go straight into flops.
//
// Clock arrival: the pin registers of the trk_* outputs and the skid register sit on an early
// branch of the clock tree near the east pins, the rest of the block on the main tree. Every
// path from the main tree into them starts at a register and passes little logic: the FIFO's
// head is registered before the pin and skid registers take it. Every path from them back to
// the main tree leaves on a net of its own, which the flow can delay for hold: the skid
// register's state reaches the main tree only through its copy skid_empty.
module tracking_interface
  import ndola_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        scan_en,

  input  logic        stream_valid,
  input  logic        stream_first,
  input  logic        stream_exported,
  input  logic [4:0]  stream_index,
  input  logic [63:0] stream_data,
  output logic        reply_valid,
  output logic        reply_accepted,
  output logic [7:0]  reply_drops,

  input  logic        finish_valid,
  input  logic        finish_exported,
  input  logic [63:0] finish_word,

  output logic        rate_valid,
  input  logic        rate_ready,
  output logic [63:0] rate_word,
  output logic [2:0]  rate_partition,
  input  logic        enable_passed,
  input  logic [6:0]  enable_channel,

  output logic [15:0] dropped_count,

  output logic        trk_meas_valid,
  input  logic        trk_meas_ready,
  output logic        trk_meas_last,
  output logic [63:0] trk_meas_data,
  input  logic        trk_rate_valid,
  output logic        trk_rate_ready,
  input  logic [63:0] trk_rate_data
);

  localparam int DEPTH = MEASUREMENT_WORDS;

  function automatic logic [5:0] wrap(input logic [6:0] position);
    wrap = (position >= 7'(DEPTH)) ? 6'(position - 7'(DEPTH)) : position[5:0];
  endfunction

  logic [5:0] reserve_pointer;

  // Input registers from the spine
  logic        in_valid;
  logic        in_first;
  logic        in_final;
  logic        in_closing;
  logic [5:0]  in_words;
  logic [5:0]  in_limit;
  logic [5:0]  in_address;
  logic [63:0] in_data;
  logic        last_valid;
  logic        last_exported;
  logic [63:0] last_word;
  logic        last_write;

  // Word 1 waits here while the stream uses the write port. A stream burst is at most
  // 17 words, and the detector delivers at most one word 1 every 29 cycles, so the
  // register is always empty again before the next word 1 arrives.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      in_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      in_valid <= stream_valid;
      if (finish_valid) begin
        last_valid <= 1'b1;
      end else if (last_write) begin
        last_valid <= 1'b0;
      end
    end
  end

  // Record words so far (word 1's place included), the room limit for them and the word's
  // address, taken one stage ahead of the write. The reserve pointer moves only with a
  // record's last word, and the next record starts at least 29 cycles later.
  logic [5:0] stream_words;

  assign stream_words = stream_first ? 6'd2 : 6'(stream_index) + 6'd1;

  always_ff @(posedge core_clk) begin
    in_first <= stream_first;
    in_final <= (stream_index == 5'(1 + POWER_WORDS));
    in_closing <= stream_first ? !stream_exported : (stream_index == 5'(1 + POWER_WORDS));
    in_words <= stream_words;
    in_limit <= 6'(DEPTH) - stream_words;
    in_address <= wrap({1'b0, reserve_pointer} + {2'd0, stream_index});
    in_data <= stream_data;
    if (finish_valid) begin
      last_exported <= finish_exported;
      last_word <= finish_word;
    end
  end

  // Room for the record being written
  // A record's words are written while the words ahead of it drain, so room is checked
  // word by word and the record is taken only with its last word. Checking its whole
  // length at word 0 would drop records while trk_meas_ready is high.
  logic [5:0]  used;
  logic        stream_fits;
  logic [7:0]  drops_since_sent;
  logic        taking;
  logic        room;
  logic        accepting;
  logic        dropping;
  logic        sent;

  assign room = used <= in_limit;
  assign taking = in_valid && (in_first || stream_fits);
  assign accepting = taking && in_closing && room;
  assign dropping = taking && !room;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      used <= '0;
      reserve_pointer <= '0;
      stream_fits <= 1'b0;
      drops_since_sent <= '0;
      dropped_count <= '0;
      reply_valid <= 1'b0;
    end else begin
      used <= used + (accepting ? in_words : 6'd0) - {5'd0, sent};
      reply_valid <= accepting || dropping;
      if (taking) begin
        stream_fits <= room;
      end
      if (accepting) begin
        reserve_pointer <= wrap({1'b0, reserve_pointer} + {1'b0, in_words});
        drops_since_sent <= '0;
      end
      if (dropping && drops_since_sent != 8'hff) begin
        drops_since_sent <= drops_since_sent + 8'd1;
      end
      if (dropping && dropped_count != 16'hffff) begin
        dropped_count <= dropped_count + 16'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (accepting || dropping) begin
      reply_accepted <= room;
      reply_drops <= drops_since_sent;
    end
  end

  // Commit by word 1
  logic [5:0] commit_pointer;
  logic [5:0] committed;
  logic [5:0] commit_length;
  logic       reading;

  assign commit_length = last_exported ? 6'(2 + POWER_WORDS) : 6'd2;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      commit_pointer <= '0;
      committed <= '0;
    end else begin
      committed <= committed + (last_write ? commit_length : 6'd0) - {5'd0, reading};
      if (last_write) begin
        commit_pointer <= wrap({1'b0, commit_pointer} + {1'b0, commit_length});
      end
    end
  end

  // Storage write port, the stream first
  logic        stream_write;
  logic [5:0]  write_address;
  logic [64:0] write_data;

  assign stream_write = taking && room;
  assign last_write = last_valid && !stream_write;
  assign write_address = stream_write ? in_address : wrap({1'b0, commit_pointer} + 7'd1);
  assign write_data = stream_write ? {in_final, in_data} : {!last_exported, last_word};

  logic [64:0] storage [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : entries
    logic        entry_clock;
    logic [64:0] stored;

    clock_gate entry_gate (
      .clk         (core_clk),
      .enable      ((stream_write || last_write) && write_address == 6'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= write_data;
    end

    assign storage[i] = stored;
  end

  // Head of the FIFO, an AND-OR over the entries with one decoded select each
  logic [5:0]  read_pointer;
  logic [64:0] head;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({65{read_pointer == 6'(i)}} & storage[i]);
    end
  end

  // Head register, pin register and skid register
  // A word leaves the FIFO for the head register whenever the head register is empty or
  // hands its word on in the same cycle, so nothing on the FIFO side waits for the pins. The
  // head register hands its word on whenever the skid register is empty. The pin register
  // takes the skid word first. trk_meas_ready reaches only the load decisions of the early
  // registers and sent, which keeps its path inside the pin budget. skid_empty is the
  // inverse of skid_valid, kept in a register of its own for the main tree's side.
  logic        head_valid;
  logic        head_last;
  logic [63:0] head_data;
  logic        taking_head;
  logic        head_taken;
  logic        skid_valid;
  (* keep *) logic skid_empty;
  logic        skid_next;
  logic        skid_last;
  logic [63:0] skid_data;
  logic        moving;
  logic        loading;

  assign taking_head = !skid_valid && head_valid;
  assign head_taken = skid_empty && head_valid;
  assign reading = (committed != 6'd0) && (!head_valid || head_taken);
  assign moving = trk_meas_ready || !trk_meas_valid;
  assign loading = moving && (skid_valid || taking_head);
  assign skid_next = (skid_valid || taking_head) && !moving;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      trk_meas_valid <= 1'b0;
      trk_meas_last <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_empty <= 1'b1;
      read_pointer <= '0;
      sent <= 1'b0;
    end else begin
      sent <= trk_meas_valid && trk_meas_ready;
      if (moving) begin
        trk_meas_valid <= skid_valid || taking_head;
      end
      if (loading) begin
        trk_meas_last <= skid_valid ? skid_last : head_last;
      end
      if (reading) begin
        head_valid <= 1'b1;
      end else if (head_taken) begin
        head_valid <= 1'b0;
      end
      skid_valid <= skid_next;
      skid_empty <= !skid_next;
      if (reading) begin
        read_pointer <= wrap({1'b0, read_pointer} + 7'd1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (loading) begin
      trk_meas_data <= skid_valid ? skid_data : head_data;
    end
    if (reading) begin
      head_last <= head[64];
      head_data <= head[63:0];
    end
    if (taking_head) begin
      skid_last <= head_last;
      skid_data <= head_data;
    end
  end

  // Rate updates: pin register, then a FIFO
  // Ready is registered, so it counts the word that may arrive at the pins in the current
  // cycle as if it had, and the pin register and FIFO together never hold more than four. It
  // leaves out a word that the dispatcher takes in the same cycle: the ready register sits on
  // the early branch, and the take is too deep a path to reach it from the main tree.
  logic        rate_in_valid;
  logic [63:0] rate_in_data;
  logic        rate_in_clock;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rate_in_valid <= 1'b0;
    end else begin
      rate_in_valid <= trk_rate_valid && trk_rate_ready;
    end
  end

  clock_gate rate_in_gate (
    .clk         (core_clk),
    .enable      (trk_rate_ready),
    .test_enable (scan_en),
    .gated_clk   (rate_in_clock)
  );

  always_ff @(posedge rate_in_clock) begin
    rate_in_data <= trk_rate_data;
  end

  logic [1:0]            rate_write_pointer;
  logic [1:0]            rate_read_pointer;
  logic [2:0]            rate_count;
  logic                  rate_waiting;
  logic [RATE_WORDS-1:0] rate_discarded;
  logic                  rate_skip;
  logic                  rate_pop;
  logic [3:0]            rate_held;

  // A discarded word at the head leaves without being offered to the dispatcher.
  assign rate_waiting = (rate_count != 3'd0);
  assign rate_valid = rate_waiting && !rate_discarded[rate_read_pointer];
  assign rate_skip = rate_waiting && rate_discarded[rate_read_pointer];
  assign rate_pop = (rate_valid && rate_ready) || rate_skip;
  assign rate_held = {1'b0, rate_count} + {3'd0, rate_in_valid} + {3'd0, trk_rate_ready};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rate_write_pointer <= '0;
      rate_read_pointer <= '0;
      rate_count <= '0;
      trk_rate_ready <= 1'b0;
    end else begin
      rate_count <= rate_count + {2'd0, rate_in_valid} - {2'd0, rate_pop};
      trk_rate_ready <= rate_held < 4'(RATE_WORDS);
      if (rate_in_valid) begin
        rate_write_pointer <= rate_write_pointer + 2'd1;
      end
      if (rate_pop) begin
        rate_read_pointer <= rate_read_pointer + 2'd1;
      end
    end
  end

  logic [RATE_WORDS-1:0][63:0] rate_storage;

  for (genvar i = 0; i < RATE_WORDS; i++) begin : rate_entries
    logic        rate_clock;
    logic [63:0] stored;

    clock_gate rate_gate (
      .clk         (core_clk),
      .enable      (rate_in_valid && rate_write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (rate_clock)
    );

    always_ff @(posedge rate_clock) begin
      stored <= rate_in_data;
    end

    assign rate_storage[i] = stored;
  end

  // Rate updates of a channel whose enable has passed the dispatcher
  // The word in the pin register is marked as it enters the FIFO, since the pin register
  // and the FIFO together hold the four words. The dispatcher takes no rate update in the
  // cycle after an enable, so every mark lands before the head could be taken.
  logic rate_in_discarded;

  assign rate_in_discarded = enable_passed && (rate_in_data[63:57] == enable_channel);

  for (genvar i = 0; i < RATE_WORDS; i++) begin : rate_marks
    logic discarded;

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        discarded <= 1'b0;
      end else if (rate_in_valid && rate_write_pointer == 2'(i)) begin
        discarded <= rate_in_discarded;
      end else if (enable_passed && rate_storage[i][63:57] == enable_channel) begin
        discarded <= 1'b1;
      end
    end

    assign rate_discarded[i] = discarded;
  end

  // Rate update word for the channel's slot
  logic [63:0] rate_head;

  assign rate_head = rate_storage[rate_read_pointer];
  assign rate_word = {KIND_RATE, rate_head[60:57], rate_head[56:49], rate_head[48:25], 1'b0, rate_head[24:0]};
  assign rate_partition = rate_head[63:61];

endmodule
