// Signed add of a narrower addend and a carry with saturation to the sum's range
module saturating_add #(
  parameter int WIDTH = 16,
  parameter int ADDEND = 12
) (
  input  logic [WIDTH-1:0]  sum_in,
  input  logic [ADDEND-1:0] addend,
  input  logic              carry,
  output logic [WIDTH-1:0]  sum_out,
  output logic              saturated
);

  logic signed [WIDTH:0]   total;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [WIDTH+1:0] padded;
  // verilator lint_on UNUSEDSIGNAL

  // The carry rides in an extra low bit, so synthesis sees one two-operand adder.
  assign padded = $signed({sum_in[WIDTH-1], sum_in, 1'b1}) + $signed({(WIDTH+1)'($signed(addend)), carry});
  assign total = padded[WIDTH+1:1];

  // Overflow shows as a difference between the two top bits
  always_comb begin
    saturated = (total[WIDTH] != total[WIDTH-1]);
    if (!saturated) begin
      sum_out = total[WIDTH-1:0];
    end else if (total[WIDTH]) begin
      sum_out = {1'b1, {(WIDTH-1){1'b0}}};
    end else begin
      sum_out = {1'b0, {(WIDTH-1){1'b1}}};
    end
  end

endmodule
