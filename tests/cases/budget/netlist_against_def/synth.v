module tiny (clk, a, scan_en, scan_in, scan_out, y);
  input clk;
  input a;
  input scan_en;
  input scan_in;
  output scan_out;
  output y;
  wire gated_clock;
  wire d;
  wire q;
  ICGx1_ASAP7_75t_L \u_gate.u_cell  (.GCLK(gated_clock), .CLK(clk), .ENA(a), .SE(scan_en));
  DFFHQNx1_ASAP7_75t_L \state[0]$_DFF_P_  (.CLK(gated_clock), .D(d), .QN(q));
  INVx1_ASAP7_75t_L _1_ (.A(a), .Y(d));
  BUFx2_ASAP7_75t_L _2_ (.A(q), .Y(y));
  BUFx2_ASAP7_75t_L _3_ (.A(q), .Y(scan_out));
endmodule
