// Profile time tags, the queue of finished profiles and the output link.
// A profile is queued when its last fold has written the bank, and the queue keeps the order
// in which profiles finished. The oldest is copied, header first, into a 17-word output
// buffer through the bank's free read cycles and offered on the link as it arrives; the
// buffer holds a whole profile, so one whose header has been offered always arrives whole.
// A queued profile whose slot starts its next fold before the copy has begun is dropped.
module profile_link
  import corr_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [4:0]       phase,

  // verilator lint_off UNUSEDSIGNAL
  input  burst_end_t       burst_end,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [2:0][47:0] time_tag,

  input  logic             coherent_clip_valid,
  input  logic [3:0]       coherent_clip_slot,
  input  logic             noncoherent_clip_valid,
  input  logic [3:0]       noncoherent_clip_slot,
  input  logic             profile_done,
  input  logic [3:0]       profile_slot,

  output logic             header_request,
  output logic [3:0]       header_slot,
  output logic             header_reset,
  input  logic             header_ready,
  input  logic [7:0]       header_epoch,
  input  logic             header_late,
  input  logic             header_overrun,
  input  logic             header_clip,
  output logic             clip_write,
  output logic [3:0]       clip_slot,
  output logic             clip_value,

  output logic             readout_request,
  output logic [7:0]       readout_address,
  input  logic             readout_grant,
  input  logic             readout_valid,
  input  logic [63:0]      readout_data,

  output logic             prof_valid,
  input  logic             prof_ready,
  output logic             prof_last,
  output logic [63:0]      prof_data
);

  localparam int BUFFER_WORDS = WORDS + 1;

  // Clip and profile-overrun flags per slot
  // The clip flag of an integration collects saturations of its coherent lanes and folds.
  // It goes into the slot-state memory with the other header fields when the profile is
  // queued, and only the time tags stay here.
  logic [15:0] clip;
  logic [15:0] lost;

  logic        burst_step;
  logic [3:0]  burst_slot;
  logic [47:0] burst_tag;

  assign burst_step = (phase == PHASE_HEADER) && burst_end.running;
  assign burst_slot = burst_end.slot;
  assign burst_tag = time_tag[(burst_end.band == 2'd3) ? 2'd2 : burst_end.band];

  logic drop;
  logic enqueue;
  logic copy_start;

  logic [15:0] queued;
  logic [3:0]  head;

  assign drop = burst_step && burst_end.epoch_end && queued[burst_slot];
  assign enqueue = profile_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clip <= '0;
      lost <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        logic restart_flags;
        restart_flags = burst_step && (burst_slot == 4'(s)) && burst_end.integration_start;
        clip[s] <= (clip[s] && !restart_flags)
                || (coherent_clip_valid && (coherent_clip_slot == 4'(s)))
                || (noncoherent_clip_valid && (noncoherent_clip_slot == 4'(s)));
      end
      if (drop) begin
        lost[burst_slot] <= 1'b1;
      end
      if (copy_start) begin
        lost[head] <= 1'b0;
      end
    end
  end

  assign clip_write = enqueue;
  assign clip_slot = profile_slot;
  assign clip_value = clip[profile_slot];

  // Time tag store
  logic [15:0][47:0] header_tag;

  for (genvar s = 0; s < 16; s++) begin : headers
    logic        header_clock;
    logic        header_enable;
    logic [47:0] tag;

    assign header_enable = burst_step && burst_end.epoch_end && burst_end.last_epoch && (burst_slot == 4'(s));

    clock_gate header_gate (
      .clk         (clk),
      .enable      (header_enable),
      .test_enable (scan_en),
      .gated_clk   (header_clock)
    );

    always_ff @(posedge header_clock) begin
      tag <= burst_tag;
    end

    assign header_tag[s] = tag;
  end

  // Finish-order queue
  // Drops come at phase 3 and completions at phase 10, and a copy starts on neither, so the
  // queue sees one change per cycle.
  logic [15:0][3:0] order;
  logic [4:0]       count;

  assign head = order[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      queued <= '0;
    end else if (drop) begin
      count <= count - 5'd1;
      queued[burst_slot] <= 1'b0;
    end else if (enqueue) begin
      count <= count + 5'd1;
      queued[profile_slot] <= 1'b1;
    end else if (copy_start) begin
      count <= count - 5'd1;
      queued[head] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drop) begin
      logic found;
      found = 1'b0;
      for (int k = 0; k < 16; k++) begin
        found = found || (order[k] == burst_slot);
        if (found && k < 15) begin
          order[k] <= order[k + 1];
        end
      end
    end else if (enqueue) begin
      order[count[3:0]] <= profile_slot;
    end else if (copy_start) begin
      for (int k = 0; k < 15; k++) begin
        order[k] <= order[k + 1];
      end
    end
  end

  // Copy into the output buffer and send
  // The buffer is a 17-word queue with word 0 on the port. A copy starts once the header
  // fields of the queue head have been fetched and the previous profile's header has been
  // taken: from then on the previous profile drains one word per cycle, so the buffer never
  // fills and the copy, which reads on the bank's free edges, stays ahead of any fold.
  logic        copying;
  logic        header_waiting;
  logic [4:0]  requested;
  logic [4:0]  received;
  logic [4:0]  position;
  logic [4:0]  occupancy;
  logic [3:0]  copy_slot;
  logic        transfer;
  logic        fill;
  logic [4:0]  position_next;
  logic [4:0]  occupancy_next;

  assign header_request = (count != 5'd0);
  assign header_slot = head;
  assign header_reset = drop || enqueue || copy_start;
  assign copy_start = !copying && (count != 5'd0) && header_ready && !header_waiting
                   && (phase != PHASE_HEADER) && !enqueue;
  assign readout_request = copying && (requested != 5'(WORDS));
  assign readout_address = {copy_slot, requested[3:0]};

  // The link advances in the cycle of the transfer, so prof_ready is used before a register
  // here: it only enables the buffer's clock gates and the few link-state flops.
  assign transfer = prof_valid && prof_ready;
  assign fill = copy_start || readout_valid;
  assign position_next = !transfer ? position : (position == 5'(WORDS)) ? 5'd0 : position + 5'd1;
  assign occupancy_next = occupancy + 5'(fill) - 5'(transfer);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      copying <= 1'b0;
      header_waiting <= 1'b0;
      requested <= '0;
      received <= '0;
      position <= '0;
      occupancy <= '0;
      prof_valid <= 1'b0;
      prof_last <= 1'b0;
    end else begin
      if (copy_start) begin
        copying <= 1'b1;
        requested <= '0;
        received <= '0;
      end else begin
        if (readout_grant) begin
          requested <= requested + 5'd1;
        end
        if (readout_valid) begin
          received <= received + 5'd1;
          copying <= (received != 5'(WORDS - 1));
        end
      end
      if (copy_start) begin
        header_waiting <= 1'b1;
      end else if (transfer && (position == 5'd0)) begin
        header_waiting <= 1'b0;
      end
      position <= position_next;
      occupancy <= occupancy_next;
      prof_valid <= (occupancy_next != 5'd0);
      prof_last <= (position_next == 5'(WORDS));
    end
  end

  always_ff @(posedge clk) begin
    if (copy_start) begin
      copy_slot <= head;
    end
  end

  // Output buffer, word 0 on the port
  logic [63:0] header_word;
  logic [63:0] fill_word;
  logic [4:0]  fill_index;

  assign header_word = {head, header_clip, header_overrun, lost[head], header_late, header_epoch, header_tag[head]};
  assign fill_word = copy_start ? header_word : readout_data;
  assign fill_index = occupancy - 5'(transfer);

  logic [BUFFER_WORDS:0][63:0] buffer;

  assign buffer[BUFFER_WORDS] = fill_word;

  for (genvar k = 0; k < BUFFER_WORDS; k++) begin : stages
    logic stage_clock;
    logic stage_enable;
    logic stage_fill;

    assign stage_fill = fill && (fill_index == 5'(k));
    assign stage_enable = transfer || stage_fill;

    clock_gate stage_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    logic [63:0] word;

    always_ff @(posedge stage_clock) begin
      word <= stage_fill ? fill_word : buffer[k + 1];
    end

    assign buffer[k] = word;
  end

  assign prof_data = buffer[0];

endmodule
