// Restoring divider giving floor(numerator * 2^15 / denominator) for numerator <= denominator
module sequential_divider (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        start,
  input  logic [31:0] numerator,
  input  logic [32:0] denominator,
  output logic        done,
  output logic [15:0] quotient
);

  // The first step compares the numerator itself and gives bit 15, which is set only when
  // numerator equals denominator. Each later step doubles the remainder for the next bit.
  logic        running;
  logic        first;
  logic [3:0]  count;
  logic [33:0] remainder;
  logic [32:0] divisor;
  logic [33:0] candidate;
  logic [34:0] trial;
  logic        fits;

  assign candidate = first ? remainder : {remainder[32:0], 1'b0};
  assign trial = {1'b0, candidate} - {2'd0, divisor};
  assign fits = !trial[34];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= running && (count == 4'd15);
      if (start) begin
        running <= 1'b1;
      end else if (count == 4'd15) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      first <= 1'b1;
      count <= '0;
      remainder <= {2'd0, numerator};
      divisor <= denominator;
    end else if (running) begin
      first <= 1'b0;
      count <= count + 4'd1;
      remainder <= fits ? trial[33:0] : candidate;
      quotient <= {quotient[14:0], fits};
    end
  end

endmodule
