// Noncoherent early-minus-late discriminator, (E - L) * 2^15 / (E + L) with sign and limit
module el_discriminator
  import ndola_pkg::*;
(
  input  logic            core_clk,
  input  logic            core_reset_n,

  input  logic            detection_valid,
  output logic            detection_ready,
  input  detection_t      detection,

  output logic            discrimination_valid,
  input  logic            discrimination_ready,
  output discrimination_t discrimination
);

  // States
  typedef enum logic [1:0] {
    IDLE,
    DIVIDING,
    LIMITING,
    HOLDING
  } state_t;

  state_t state;
  logic   divider_done;

  assign detection_ready = (state == IDLE);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (detection_valid) begin
            state <= DIVIDING;
          end
        end
        DIVIDING: begin
          if (divider_done) begin
            state <= LIMITING;
          end
        end
        LIMITING: begin
          state <= HOLDING;
        end
        default: begin
          if (discrimination_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign discrimination_valid = (state == HOLDING);

  // Operands
  logic [32:0] difference;
  logic [32:0] sum;
  logic [31:0] magnitude;

  assign difference = {1'b0, detection.early} - {1'b0, detection.late};
  assign sum = {1'b0, detection.early} + {1'b0, detection.late};
  assign magnitude = difference[32] ? 32'(-difference) : difference[31:0];

  logic negative;
  logic zero;

  always_ff @(posedge core_clk) begin
    if (state == IDLE && detection_valid) begin
      negative <= difference[32];
      zero <= !detection.found || (sum == 33'd0);
      discrimination.profile <= detection.profile;
      discrimination.found <= detection.found;
      discrimination.first_path <= detection.first_path;
      discrimination.spacing <= detection.spacing;
    end
  end

  logic [15:0] quotient;

  sequential_divider divider (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .start        (state == IDLE && detection_valid),
    .numerator    (magnitude),
    .denominator  (sum),
    .done         (divider_done),
    .quotient     (quotient)
  );

  // Limit to 32767, then apply the sign
  logic [14:0] limited;

  assign limited = quotient[15] ? 15'h7fff : quotient[14:0];

  always_ff @(posedge core_clk) begin
    if (state == LIMITING) begin
      if (zero) begin
        discrimination.discriminator <= '0;
      end else if (negative) begin
        discrimination.discriminator <= -{1'b0, limited};
      end else begin
        discrimination.discriminator <= {1'b0, limited};
      end
    end
  end

endmodule
