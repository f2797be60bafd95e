// Bench model of fakeram_256x64, written from its Liberty and LEF views
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] storage [0:255];

  // A write leaves rd_out unchanged, and so does a cycle without ce_in.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        storage[addr_in] <= wd_in;
      end else begin
        rd_out <= storage[addr_in];
      end
    end
  end

endmodule
