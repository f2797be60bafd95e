// Coherent bank addresses at the macro pins, bound into every fakeregfile_64x64 of a netlist run
module bank_activity (
  input logic       rclk,
  input logic       wclk,
  input logic       ren_in,
  input logic [5:0] raddr_in,
  input logic       wen_in,
  input logic [5:0] waddr_in
);

  bit [63:0] written = '0;
  bit [63:0] read = '0;
  bit [63:0] early_written = '0;
  bit [63:0] early_read = '0;

  // Accesses before the core reset pin first goes high are counted apart. The netlist's flops
  // start from a state that the RTL never has, and until the reset reaches them the
  // sequencer can strobe the banks.
  bit started = 0;

  always @(posedge wclk) begin
    if (ndola_tb.core_rst_n === 1'b1) started = 1;
    if (wen_in === 1'b1) begin
      if (started) written[waddr_in] = 1'b1;
      else early_written[waddr_in] = 1'b1;
    end
  end

  always @(posedge rclk) begin
    if (ndola_tb.core_rst_n === 1'b1) started = 1;
    if (ren_in === 1'b1) begin
      if (started) read[raddr_in] = 1'b1;
      else early_read[raddr_in] = 1'b1;
    end
  end

  final begin
    $display("bank activity: %m before the first reset ends written %0d read %0d, after written %0d read %0d read unwritten %0d",
             $countones(early_written), $countones(early_read), $countones(written), $countones(read),
             $countones(read & ~written));
  end

endmodule

bind fakeregfile_64x64 bank_activity activity (
  .rclk     (rclk),
  .wclk     (wclk),
  .ren_in   (ren_in),
  .raddr_in (raddr_in),
  .wen_in   (wen_in),
  .waddr_in (waddr_in)
);
