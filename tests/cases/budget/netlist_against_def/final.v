// expect: def
module tiny (clk, a, scan_en, scan_in, scan_out, y);
 input clk;
 input a;
 input scan_en;
 input scan_in;
 output scan_out;
 output y;
 wire clknet_0_clk;
 wire gated_clock;
 wire d;
 wire q;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_L \u_gate.u_cell  (.GCLK(gated_clock), .CLK(clknet_0_clk), .ENA(net1), .SE(scan_en));
 SDFHx1_ASAP7_75t_L \state[0]$_DFF_P_  (.CLK(gated_clock), .D(d), .QN(q), .SE(scan_en), .SI(net3));
 INVx2_ASAP7_75t_SL _1_ (.A(net1), .Y(d));
 BUFx2_ASAP7_75t_L input1 (.A(a), .Y(net1));
 BUFx2_ASAP7_75t_L input2 (.A(scan_in), .Y(net2));
 HB1xp67_ASAP7_75t_L hold3 (.A(net2), .Y(net3));
 BUFx2_ASAP7_75t_L output4 (.A(net4), .Y(y));
 BUFx2_ASAP7_75t_L _2_ (.A(q), .Y(net4));
 BUFx2_ASAP7_75t_L output5 (.A(q), .Y(scan_out));
endmodule
