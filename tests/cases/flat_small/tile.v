module mau_tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_local;
  wire n0;
  wire n1;
  wire n2;

  BUFx4_ASAP7_75t_R clk_buf (.A(clk), .Y(clk_local));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk_local), .D(d), .QN(n0));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk_local), .D(n0), .QN(n1));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk_local), .D(n1), .QN(n2));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(clk_local), .D(n2), .QN(q));
endmodule
