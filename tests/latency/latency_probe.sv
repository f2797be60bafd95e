// Sample buffer writes and coherent bank accesses of one partition, seen at the cells' pins
module latency_probe #(
  parameter string NAME = ""
) (
  input logic        clk,
  input logic [2:0]  entry_enable,
  input logic [3:0]  read_enable,
  input logic [23:0] read_address,
  input logic [3:0]  write_enable,
  input logic [23:0] write_address
);

  int buffer_stages [3] = '{0, 0, 0};
  int read_edge [4][64];
  int shortest = 0;
  int longest = 0;
  int writes = 0;
  int unmatched = 0;

  initial begin
    foreach (read_edge[bank, address]) read_edge[bank][address] = -1;
  end

  // What is seen in the low phase takes effect at the next rising edge. Entry 0 of each band
  // takes the band's first sample after reset, so its first write belongs to the strobe.
  always @(negedge clk) begin
    int next_edge;
    next_edge = latency_tb.edge_count + 1;

    for (int b = 0; b < 3; b++) begin
      if (entry_enable[b] === 1'b1 && buffer_stages[b] == 0 && latency_tb.strobe_edge[b] > 0)
        buffer_stages[b] = next_edge - latency_tb.strobe_edge[b] + 1;
    end

    for (int bank = 0; bank < 4; bank++) begin
      logic [5:0] read_at;
      logic [5:0] write_at;
      read_at = read_address[6 * bank +: 6];
      write_at = write_address[6 * bank +: 6];
      if (read_enable[bank] === 1'b1 && ^read_at !== 1'bx)
        read_edge[bank][read_at] = next_edge;
      if (write_enable[bank] === 1'b1) begin
        if (^write_at === 1'bx || read_edge[bank][write_at] < 0) begin
          unmatched++;
        end else begin
          int latency;
          latency = next_edge - read_edge[bank][write_at];
          if (writes == 0 || latency < shortest) shortest = latency;
          if (latency > longest) longest = latency;
          writes++;
        end
      end
    end
  end

  final begin
    $display("partition %s buffer %0d %0d %0d coherent %0d %0d writes %0d unmatched %0d",
             NAME, buffer_stages[0], buffer_stages[1], buffer_stages[2], shortest, longest,
             writes, unmatched);
  end

endmodule
