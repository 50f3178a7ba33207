module tsu (clk);
  input clk;
endmodule
