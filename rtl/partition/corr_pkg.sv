// Sizes, schedule phases and memory field positions of the correlator partition
package corr_pkg;

  localparam int TAP_COUNT = 32;
  localparam int WORDS = TAP_COUNT / 2;
  localparam int LANES = 4;

  // Round and burst schedule
  // The sequencer's tick reads (c - 8) mod 512 in the cycle that ends at partition edge c, so
  // the load edge of slot k in round r is c = 512r + 8 + 32k. Its low five bits are the burst
  // phase and its high four bits the slot whose load edge came last. The reset input is
  // registered, so the first edge at which the counter moves is c = 1 and it leaves reset at
  // 505.
  localparam logic [8:0] TICK_RESET = 9'd505;
  localparam logic [8:0] TICK_SNAPSHOT = 9'd506;
  localparam logic [8:0] TICK_SETUP = 9'd507;
  localparam logic [8:0] TICK_TAG = 9'd16;

  // Slot-state port registers load at these phases, one edge ahead of the macro access.
  localparam logic [4:0] PHASE_FETCH_CONFIG = 5'd29;
  localparam logic [4:0] PHASE_FETCH_STATE = 5'd30;
  localparam logic [4:0] PHASE_RUNNING = 5'd31;
  localparam logic [4:0] PHASE_READ_PENDING = 5'd0;
  localparam logic [4:0] PHASE_STATIC = 5'd1;
  localparam logic [4:0] PHASE_WRITE_STATE = 5'd2;
  localparam logic [4:0] PHASE_HELD_FIRST = 5'd3;
  localparam logic [4:0] PHASE_HELD_SECOND = 5'd4;
  localparam logic [4:0] PHASE_CLIP = 5'd10;

  // Edges of the burst pipeline
  localparam logic [4:0] PHASE_SHADOW = 5'd31;
  localparam logic [4:0] PHASE_LOAD = 5'd0;
  localparam logic [4:0] PHASE_DUMP = 5'd2;
  localparam logic [4:0] PHASE_HEADER = 5'd3;
  localparam logic [4:0] PHASE_FOLD_START = 5'd3;

  // Update words
  localparam logic [1:0] KIND_CONFIGURATION = 2'd0;
  localparam logic [1:0] KIND_ENABLE = 2'd1;
  localparam logic [1:0] KIND_RATE = 2'd2;
  localparam logic [1:0] KIND_CORRECTION = 2'd3;

  // Slot configuration, 99 bits
  typedef struct packed {
    logic [3:0]  b_output1;
    logic [3:0]  b_output0;
    logic [13:0] b_initial;
    logic [13:0] b_feedback;
    logic [3:0]  a_output;
    logic [13:0] a_feedback;
    logic [13:0] a_short;
    logic [13:0] code_length;
    logic [4:0]  integration_length;
    logic [3:0]  epoch_length;
    logic [2:0]  noncoherent_shift;
    logic [2:0]  coherent_shift;
    logic [1:0]  band;
  } slot_config_t;

  // Running state, entry 2s
  // Bits 183:174 hold the epoch and two flags of the slot's last finished profile.
  typedef struct packed {
    logic        header_overrun;
    logic        header_late;
    logic [7:0]  header_epoch;
    logic        first;
    logic [4:0]  integration;
    logic [7:0]  epoch;
    logic [3:0]  history;
    logic [13:0] chip_index;
    logic [13:0] register_b;
    logic [13:0] register_a;
    logic [15:0] offset;
    logic [24:0] code_rate;
    logic [24:0] code_phase;
    logic [23:0] carrier_rate;
    logic [23:0] carrier_phase;
  } state_entry_t;

  // Configuration and pending updates, entry 2s+1
  // Bit 182 holds the clip flag of the slot's last finished profile.
  typedef struct packed {
    logic         spare;
    logic         header_clip;
    logic [15:0]  correction_offset;
    logic [7:0]   correction_tag;
    logic         correction_pending;
    logic [24:0]  rate_code;
    logic [23:0]  rate_carrier;
    logic [7:0]   rate_tag;
    logic         rate_pending;
    slot_config_t configuration;
  } config_entry_t;

  // End-of-burst information, registered at the dump edge
  typedef struct packed {
    logic        running;
    logic [3:0]  slot;
    logic        first;
    logic        epoch_end;
    logic        first_integration;
    logic        last_epoch;
    logic        integration_start;
    logic [2:0]  noncoherent_shift;
    logic [7:0]  epoch;
    logic [1:0]  band;
  } burst_end_t;

  // Next state of the profile link's port registers
  typedef struct packed {
    logic [63:0] data;
    logic [4:0]  position;
    logic [4:0]  occupancy;
    logic        valid;
    logic        last;
    logic        waiting;
  } link_state_t;

endpackage
