module tsu (in, out);
  input in;
  output out;
  wire spare_00_low;
  wire spare_00_high;
  wire mid;
  TIELOx1_ASAP7_75t_L spare_00_TIELOx1 (.L(spare_00_low));
  TIEHIx1_ASAP7_75t_L spare_00_TIEHIx1 (.H(spare_00_high));
  INVx1_ASAP7_75t_L spare_00_INVx1_0 (.A(spare_00_low));
  SDFHx1_ASAP7_75t_L spare_00_SDFHx1_0 (.CLK(spare_00_low), .D(spare_00_low), .SE(spare_00_low), .SI(spare_00_low));
  INVx1_ASAP7_75t_L u_logic (.A(in), .Y(mid));
  INVx1_ASAP7_75t_L u_load (.A(mid), .Y(out));
endmodule
