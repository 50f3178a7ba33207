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

  DFFHQNx1_ASAP7_75t_L \u_axi.axi_rdata[7]$_DFF_P_  (.CLK(aclk),
    .D(rst_n),
    .QN(u0_task_valid));
  DFFHQNx1_ASAP7_75t_L \u_bank1.g_arc[0].u_ready_queue.g_entry[7].value[14]$_SDFF_PP0_  (.CLK(clk),
    .D(u0_task_ready),
    .QN(u8_task_valid));
endmodule
