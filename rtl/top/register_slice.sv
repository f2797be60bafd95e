// One-entry register slice: registered data and valid out, registered ready in
module register_slice #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The slice takes a word only while empty, so it passes at most one word every two
  // cycles, which is all that the dispatcher issues.
  assign in_ready = !out_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (in_valid && !out_valid) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && !out_valid) begin
      out_data <= in_data;
    end
  end

endmodule
