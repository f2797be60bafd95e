// Sample bus from the west pins to every partition through three equal stages
module sample_broadcast (
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic [2:0]       smp_valid,
  input  logic [23:0]      smp_data,
  output logic [7:0][2:0]  partition_valid,
  output logic [7:0][23:0] partition_data
);

  // Pin register at the west edge
  logic [2:0]  pin_valid;
  logic [23:0] pin_data;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pin_valid <= '0;
    end else begin
      pin_valid <= smp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    pin_data <= smp_data;
  end

  // First spine stage, one copy per column
  // Partition p sits in column p mod 4, so the two partitions of a column share a copy.
  // The copies are equal registers, and the keep attribute stops synthesis from merging them.
  logic [3:0][2:0]  column_valid;
  logic [3:0][23:0] column_data;

  for (genvar c = 0; c < 4; c++) begin : columns
    logic [2:0]  valid_copy;
    logic [23:0] data_copy;

    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        valid_copy <= '0;
      end else begin
        valid_copy <= pin_valid;
      end
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      data_copy <= pin_data;
    end

    assign column_valid[c] = valid_copy;
    assign column_data[c] = data_copy;
  end

  // Second spine stage, one copy per partition
  for (genvar p = 0; p < 8; p++) begin : spines
    logic [2:0]  valid_copy;
    logic [23:0] data_copy;

    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        valid_copy <= '0;
      end else begin
        valid_copy <= column_valid[p % 4];
      end
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      data_copy <= column_data[p % 4];
    end

    assign partition_valid[p] = valid_copy;
    assign partition_data[p] = data_copy;
  end

endmodule
