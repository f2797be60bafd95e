// Configuration ring node 5, with its core-side registers.
// Every ring word is forwarded one ring_clk cycle later. A packet for this node leaves with
// its response op, and a status read with the status in its data words. A write answered
// ok crosses into core_clk under a four-phase request and acknowledge with its address and
// data held, and the core performs it once. The status that reads return is refreshed
// from the core by the same kind of handshake in the other direction. After every core
// reset the core side stays inactive until a third handshake has shown that the ring side
// has seen it inactive and holds no write, so that no write answered before or during the
// reset can act after it, however short the reset.
module ring_node
  import ndola_pkg::*;
(
  input  logic                ring_clk,
  input  logic                ring_reset_n,
  input  logic                ring_in_valid,
  input  logic [15:0]         ring_in_data,
  output logic                ring_out_valid,
  output logic [15:0]         ring_out_data,

  input  logic                core_clk,
  input  logic                core_reset_n,

  output logic                update_valid,
  input  logic                update_ready,
  output logic [63:0]         update_word,
  output logic [2:0]          update_partition,

  input  logic [15:0]         dropped_count,
  input  logic [15:0]         refused_count,

  output logic [CHANNELS-1:0] profile_export,
  output logic [7:0]          threshold_fraction,
  output logic [2:0]          discriminator_spacing,
  output logic [47:0]         correction_scales,
  output logic                corrections_enabled
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_OK = 2'd2;
  localparam logic [1:0] OP_ERROR = 2'd3;
  localparam logic [9:0] STATUS_ADDRESS = 10'h104;

  // Crossing flops on each side
  logic core_active;
  logic core_active_ring;
  logic request;
  logic request_core;
  logic acknowledge;
  logic acknowledge_ring;
  logic status_request;
  logic status_request_ring;
  logic status_acknowledge;
  logic status_acknowledge_core;
  logic rejoin_request;
  logic rejoin_request_ring;
  logic rejoin_acknowledge;
  logic rejoin_acknowledge_core;

  // The ring side starts from "core in reset" and "acknowledge high", so that it accepts
  // no write until it has seen the core's real state after a ring reset.
  sync_cell #(
    .RESET_VALUE (1'b0)
  ) core_active_sync (
    .clk      (ring_clk),
    .reset_n  (ring_reset_n),
    .data_in  (core_active),
    .data_out (core_active_ring)
  );

  sync_cell #(
    .RESET_VALUE (1'b1)
  ) acknowledge_sync (
    .clk      (ring_clk),
    .reset_n  (ring_reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_ring)
  );

  sync_cell #(
    .RESET_VALUE (1'b0)
  ) status_request_sync (
    .clk      (ring_clk),
    .reset_n  (ring_reset_n),
    .data_in  (status_request),
    .data_out (status_request_ring)
  );

  sync_cell #(
    .RESET_VALUE (1'b0)
  ) rejoin_request_sync (
    .clk      (ring_clk),
    .reset_n  (ring_reset_n),
    .data_in  (rejoin_request),
    .data_out (rejoin_request_ring)
  );

  sync_cell #(
    .RESET_VALUE (1'b0)
  ) request_sync (
    .clk      (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (request),
    .data_out (request_core)
  );

  sync_cell #(
    .RESET_VALUE (1'b1)
  ) status_acknowledge_sync (
    .clk      (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_core)
  );

  // Starts high, so that after a core reset the core side waits for the ring side's real
  // acknowledge to be low before it asks again.
  sync_cell #(
    .RESET_VALUE (1'b1)
  ) rejoin_acknowledge_sync (
    .clk      (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (rejoin_acknowledge),
    .data_out (rejoin_acknowledge_core)
  );

  // Ring side: packet position
  logic [2:0] position;
  logic       header;

  assign header = ring_in_valid && (position == 3'd0);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      position <= '0;
    end else if (!ring_in_valid || position == 3'd4) begin
      position <= '0;
    end else begin
      position <= position + 3'd1;
    end
  end

  // Ring side: header decode
  typedef enum logic [1:0] {
    RING_IDLE,
    RING_REQUEST,
    RING_RELEASE
  } ring_state_t;

  ring_state_t ring_state;
  logic [3:0]  node;
  logic [1:0]  op;
  logic [9:0]  address;
  logic        addressed;
  logic        writable;
  logic        write_ok;
  logic        read_ok;
  logic        write_idle;

  assign node = ring_in_data[15:12];
  assign op = ring_in_data[11:10];
  assign address = ring_in_data[9:0];
  assign addressed = (node == RING_NODE) && (op == OP_WRITE || op == OP_READ);
  assign writable = (address[9:7] == 3'd0) || (address[9:2] == 8'h40);
  assign write_idle = (ring_state == RING_IDLE) && !acknowledge_ring;
  assign write_ok = (op == OP_WRITE) && writable && core_active_ring && write_idle;
  assign read_ok = (op == OP_READ) && (address == STATUS_ADDRESS);

  // Ring side: status mirror
  logic [31:0] status_mirror;
  logic [63:0] status_value;
  logic [31:0] status_snapshot;

  assign status_value = {31'd0, core_active_ring, status_mirror};

  // Ring side: packet state and forwarding
  logic        write_packet;
  logic        read_packet;
  logic [63:0] read_value;
  logic        write_register;
  logic [6:0]  write_channel;
  logic [63:0] write_data;
  logic [1:0]  data_index;
  logic [15:0] response;

  assign data_index = 2'(position - 3'd1);

  always_comb begin
    response = ring_in_data;
    if (header && addressed && op == OP_WRITE) begin
      response = {node, write_ok ? OP_OK : OP_ERROR, address};
    end else if (header && addressed) begin
      response = {node, read_ok ? OP_OK : OP_ERROR, address};
    end else if (!header && read_packet) begin
      response = read_value[16 * data_index +: 16];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      write_packet <= 1'b0;
      read_packet <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (header) begin
        write_packet <= addressed && write_ok;
        read_packet <= addressed && op == OP_READ;
      end else if (!ring_in_valid || position == 3'd4) begin
        write_packet <= 1'b0;
        read_packet <= 1'b0;
      end else if (!core_active_ring) begin
        write_packet <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= response;
    if (header) begin
      read_value <= read_ok ? status_value : 64'd0;
    end
  end

  // Address and data stay unchanged from the header until the core has acknowledged.
  always_ff @(posedge ring_clk) begin
    if (header && addressed && write_ok) begin
      write_register <= address[8];
      write_channel <= address[6:0];
    end
    if (!header && ring_in_valid && write_packet) begin
      for (int i = 0; i < 4; i++) begin
        if (data_index == 2'(i)) begin
          write_data[16 * i +: 16] <= ring_in_data;
        end
      end
    end
  end

  // Ring side: request handshake
  // A write in progress is dropped, and a request that the core has not taken is withdrawn,
  // when the core is seen inactive.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_state <= RING_IDLE;
      request <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (write_packet && ring_in_valid && position == 3'd4 && core_active_ring) begin
            ring_state <= RING_REQUEST;
            request <= 1'b1;
          end
        end
        RING_REQUEST: begin
          if (acknowledge_ring || !core_active_ring) begin
            ring_state <= RING_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_ring) begin
            ring_state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  // Ring side: rejoin acknowledge
  // Raised only while the core is seen inactive with no write in progress or pending, and
  // held until the core side drops its request after its next reset.
  logic ring_clear;

  assign ring_clear = !core_active_ring && ring_state == RING_IDLE && !request && !write_packet &&
                      !acknowledge_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      rejoin_acknowledge <= 1'b0;
    end else begin
      rejoin_acknowledge <= rejoin_request_ring && (rejoin_acknowledge || ring_clear);
    end
  end

  // Ring side: status capture
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      status_acknowledge <= 1'b0;
      status_mirror <= '0;
    end else begin
      if (status_request_ring && !status_acknowledge) begin
        status_acknowledge <= 1'b1;
      end else if (!status_request_ring && status_acknowledge) begin
        status_acknowledge <= 1'b0;
      end
      if (!core_active_ring) begin
        status_mirror <= '0;
      end else if (status_request_ring && !status_acknowledge) begin
        status_mirror <= status_snapshot;
      end
    end
  end

  // Core side: write handshake
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_PERFORM,
    CORE_ACKNOWLEDGE
  } core_state_t;

  core_state_t core_state;
  logic        core_register;
  logic [6:0]  core_channel;
  logic [63:0] core_data;
  logic        performing;
  logic        register_write;

  assign update_valid = (core_state == CORE_PERFORM) && !core_register;
  assign register_write = (core_state == CORE_PERFORM) && core_register;
  assign performing = register_write || (update_valid && update_ready);
  assign update_word = {core_data[63:62], core_channel[3:0], core_data[57:0]};
  assign update_partition = core_channel[6:4];

  // Core side: rejoin after reset
  // First the ring side's acknowledge of the last request must be seen low, then a new
  // request must be acknowledged, before the core takes any write.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rejoin_request <= 1'b0;
      core_active <= 1'b0;
    end else if (!rejoin_request && !rejoin_acknowledge_core) begin
      rejoin_request <= 1'b1;
    end else if (rejoin_request && rejoin_acknowledge_core && !request_core) begin
      core_active <= 1'b1;
    end
  end

  // The acknowledge rises as the core takes the request and falls only once the write has
  // been performed and the request has fallen. A write that waits at the dispatcher therefore
  // keeps the ring side busy, also when a ring reset has cleared the ring side's own state.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (core_active && request_core) begin
            core_state <= CORE_PERFORM;
            acknowledge <= 1'b1;
          end
        end
        CORE_PERFORM: begin
          if (performing) begin
            core_state <= CORE_ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request_core) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && core_active && request_core) begin
      core_register <= write_register;
      core_channel <= write_channel;
      core_data <= write_data;
    end
  end

  // Core side: registers written over the ring
  // The core reset acts as one more write of zeros, so every register has a plain enable
  // and its clock can be gated.
  logic [3:0] register_load;

  for (genvar n = 0; n < 4; n++) begin : loads
    assign register_load[n] = !core_reset_n || (register_write && core_channel[1:0] == 2'(n));
  end

  always_ff @(posedge core_clk) begin
    if (register_load[0]) begin
      profile_export[63:0] <= core_reset_n ? core_data : '0;
    end
    if (register_load[1]) begin
      profile_export[127:64] <= core_reset_n ? core_data : '0;
    end
    if (register_load[2]) begin
      threshold_fraction <= core_reset_n ? core_data[7:0] : '0;
      discriminator_spacing <= core_reset_n ? core_data[10:8] : '0;
    end
    if (register_load[3]) begin
      correction_scales <= core_reset_n ? core_data[47:0] : '0;
      corrections_enabled <= core_reset_n && core_data[48];
    end
  end

  // Core side: status snapshot
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_acknowledge_core) begin
      status_request <= 1'b1;
    end else if (status_request && status_acknowledge_core) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!status_request && !status_acknowledge_core) begin
      status_snapshot <= {refused_count, dropped_count};
    end
  end

endmodule
