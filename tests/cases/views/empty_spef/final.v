module tsu (aclk, clk, rst_n, u0_task_data, u0_task_ready, u0_task_valid, u8_task_data, u8_task_ready, u8_task_valid);
  input aclk;
  input clk;
  input rst_n;
  output [1:0] u0_task_data;
  input u0_task_ready;
  output u0_task_valid;
  output [1:0] u8_task_data;
  input u8_task_ready;
  output u8_task_valid;
endmodule
