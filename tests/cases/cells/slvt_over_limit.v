// Three of ten cells are SLVT, over the 25% limit
module slvt_over_limit (input a, input b, input clk, output y);
  wire n1, n2, n3, n4, n5, n6, n7, n8;
  INVx1_ASAP7_75t_L u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(b), .Y(n2));
  NAND2xp5_ASAP7_75t_L u3 (.A(n1), .B(n2), .Y(n3));
  NOR2xp33_ASAP7_75t_SL u4 (.A(n1), .B(n3), .Y(n4));
  BUFx2_ASAP7_75t_L u5 (.A(n4), .Y(n5));
  AND2x2_ASAP7_75t_L u6 (.A(n5), .B(a), .Y(n6));
  OR2x2_ASAP7_75t_SL u7 (.A(n6), .B(b), .Y(n7));
  BUFx2_ASAP7_75t_L u8 (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_L u9 (.CLK(clk), .D(n8), .QN(y));
  TAPCELL_ASAP7_75t_L u10 ();
  INVx2_ASAP7_75t_L u11 (.A(n8), .Y());
endmodule
