module lane (clk, d, q);
  input clk; input d; output q;
  wire lclk;
  BUFx4f_ASAP7_75t_R lb (.A(clk), .Y(lclk));
  DFFHQNx1_ASAP7_75t_R lr (.CLK(lclk), .D(d), .QN(q));
endmodule
module top (core_clk, din, dout);
  input core_clk; input din; output dout;
  wire n1, n2, n3, n4, a, b, c, e, f;
  BUFx4f_ASAP7_75t_R b0 (.A(core_clk), .Y(n1));
  BUFx2_ASAP7_75t_R b1 (.A(n1), .Y(n2));
  BUFx4f_ASAP7_75t_R b2 (.A(n2), .Y(n3));
  BUFx4f_ASAP7_75t_R b3 (.A(n1), .Y(n4));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(n3), .D(din), .QN(a));
  DFFHQNx1_ASAP7_75t_R q1 (.CLK(n3), .D(a), .QN(e));
  DFFHQNx1_ASAP7_75t_R q2 (.CLK(n2), .D(e), .QN(f));
  INVx1_ASAP7_75t_R i1 (.A(a), .Y(b));
  INVx1_ASAP7_75t_R i2 (.A(b), .Y(c));
  lane u_lane0 (.clk(n4), .d(c), .q(dout));
endmodule
