// Two-bit register with its logic mostly on SLVT cells, 4 of 6 cells
module slvt_heavy (clk, a, b, q);
  input clk;
  input [1:0] a;
  input [1:0] b;
  output [1:0] q;
  wire [1:0] sum;
  wire carry;
  wire high;
  wire [1:0] q_n;

  XOR2xp5_ASAP7_75t_SL sum_low (.A(a[0]), .B(b[0]), .Y(sum[0]));
  AND2x2_ASAP7_75t_SL carry_low (.A(a[0]), .B(b[0]), .Y(carry));
  XOR2xp5_ASAP7_75t_SL half_high (.A(a[1]), .B(b[1]), .Y(high));
  XOR2xp5_ASAP7_75t_SL sum_high (.A(high), .B(carry), .Y(sum[1]));
  DFFHQNx1_ASAP7_75t_L low_reg (.CLK(clk), .D(sum[0]), .QN(q_n[0]));
  DFFHQNx1_ASAP7_75t_R high_reg (.CLK(clk), .D(sum[1]), .QN(q_n[1]));
  assign q = ~q_n;
endmodule
