// This release's RTL and release 1.2's side by side on the same inputs, every output compared on every cycle
module tsu_lockstep (
  input  logic          clk,
  input  logic          aclk,
  input  logic          rst_n,
  input  logic          aresetn,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,
  output logic          u0_task_valid,
  output logic [63:0]   u0_task_data,
  input  logic          u0_task_ready,
  input  logic          u0_cpl_valid,
  input  logic [31:0]   u0_cpl_data,
  output logic          u0_cpl_ready,
  output logic          u1_task_valid,
  output logic [63:0]   u1_task_data,
  input  logic          u1_task_ready,
  input  logic          u1_cpl_valid,
  input  logic [31:0]   u1_cpl_data,
  output logic          u1_cpl_ready,
  output logic          u2_task_valid,
  output logic [63:0]   u2_task_data,
  input  logic          u2_task_ready,
  input  logic          u2_cpl_valid,
  input  logic [31:0]   u2_cpl_data,
  output logic          u2_cpl_ready,
  output logic          u3_task_valid,
  output logic [63:0]   u3_task_data,
  input  logic          u3_task_ready,
  input  logic          u3_cpl_valid,
  input  logic [31:0]   u3_cpl_data,
  output logic          u3_cpl_ready,
  output logic          u4_task_valid,
  output logic [63:0]   u4_task_data,
  input  logic          u4_task_ready,
  input  logic          u4_cpl_valid,
  input  logic [31:0]   u4_cpl_data,
  output logic          u4_cpl_ready,
  output logic          u5_task_valid,
  output logic [63:0]   u5_task_data,
  input  logic          u5_task_ready,
  input  logic          u5_cpl_valid,
  input  logic [31:0]   u5_cpl_data,
  output logic          u5_cpl_ready,
  output logic          u6_task_valid,
  output logic [63:0]   u6_task_data,
  input  logic          u6_task_ready,
  input  logic          u6_cpl_valid,
  input  logic [31:0]   u6_cpl_data,
  output logic          u6_cpl_ready,
  output logic          u7_task_valid,
  output logic [63:0]   u7_task_data,
  input  logic          u7_task_ready,
  input  logic          u7_cpl_valid,
  input  logic [31:0]   u7_cpl_data,
  output logic          u7_cpl_ready,
  output logic          u8_task_valid,
  output logic [63:0]   u8_task_data,
  input  logic          u8_task_ready,
  input  logic          u8_cpl_valid,
  input  logic [31:0]   u8_cpl_data,
  output logic          u8_cpl_ready,
  output logic          u9_task_valid,
  output logic [63:0]   u9_task_data,
  input  logic          u9_task_ready,
  input  logic          u9_cpl_valid,
  input  logic [31:0]   u9_cpl_data,
  output logic          u9_cpl_ready,
  output logic          u10_task_valid,
  output logic [63:0]   u10_task_data,
  input  logic          u10_task_ready,
  input  logic          u10_cpl_valid,
  input  logic [31:0]   u10_cpl_data,
  output logic          u10_cpl_ready,
  output logic          u11_task_valid,
  output logic [63:0]   u11_task_data,
  input  logic          u11_task_ready,
  input  logic          u11_cpl_valid,
  input  logic [31:0]   u11_cpl_data,
  output logic          u11_cpl_ready,
  output logic          u12_task_valid,
  output logic [63:0]   u12_task_data,
  input  logic          u12_task_ready,
  input  logic          u12_cpl_valid,
  input  logic [31:0]   u12_cpl_data,
  output logic          u12_cpl_ready,
  output logic          u13_task_valid,
  output logic [63:0]   u13_task_data,
  input  logic          u13_task_ready,
  input  logic          u13_cpl_valid,
  input  logic [31:0]   u13_cpl_data,
  output logic          u13_cpl_ready,
  output logic          u14_task_valid,
  output logic [63:0]   u14_task_data,
  input  logic          u14_task_ready,
  input  logic          u14_cpl_valid,
  input  logic [31:0]   u14_cpl_data,
  output logic          u14_cpl_ready,
  output logic          u15_task_valid,
  output logic [63:0]   u15_task_data,
  input  logic          u15_task_ready,
  input  logic          u15_cpl_valid,
  input  logic [31:0]   u15_cpl_data,
  output logic          u15_cpl_ready,
  input  logic          sub_valid,
  input  logic [127:0]  sub_data,
  output logic          sub_ready,
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp
);

  // outputs of each release
  logic [15:0]  new_scan_out,    old_scan_out;
  logic [15:0]  new_task_valid,  old_task_valid;
  logic [63:0]  new_task_data [16], old_task_data [16];
  logic [15:0]  new_cpl_ready,   old_cpl_ready;
  logic         new_sub_ready,   old_sub_ready;
  logic         new_axi_awready, old_axi_awready;
  logic         new_axi_wready,  old_axi_wready;
  logic         new_axi_bvalid,  old_axi_bvalid;
  logic [1:0]   new_axi_bresp,   old_axi_bresp;
  logic         new_axi_arready, old_axi_arready;
  logic         new_axi_rvalid,  old_axi_rvalid;
  logic [31:0]  new_axi_rdata,   old_axi_rdata;
  logic [1:0]   new_axi_rresp,   old_axi_rresp;
  logic         old_sub_ready_raw;

  tsu u_new (
    .clk(clk), .aclk(aclk), .rst_n(rst_n), .aresetn(aresetn), .scan_en(scan_en), .scan_in(scan_in),
    .sub_valid(sub_valid), .sub_data(sub_data), .axi_awvalid(axi_awvalid), .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb), .axi_bready(axi_bready),
    .axi_arvalid(axi_arvalid), .axi_araddr(axi_araddr), .axi_rready(axi_rready),
    .u0_task_ready(u0_task_ready), .u0_cpl_valid(u0_cpl_valid), .u0_cpl_data(u0_cpl_data),
    .u1_task_ready(u1_task_ready), .u1_cpl_valid(u1_cpl_valid), .u1_cpl_data(u1_cpl_data),
    .u2_task_ready(u2_task_ready), .u2_cpl_valid(u2_cpl_valid), .u2_cpl_data(u2_cpl_data),
    .u3_task_ready(u3_task_ready), .u3_cpl_valid(u3_cpl_valid), .u3_cpl_data(u3_cpl_data),
    .u4_task_ready(u4_task_ready), .u4_cpl_valid(u4_cpl_valid), .u4_cpl_data(u4_cpl_data),
    .u5_task_ready(u5_task_ready), .u5_cpl_valid(u5_cpl_valid), .u5_cpl_data(u5_cpl_data),
    .u6_task_ready(u6_task_ready), .u6_cpl_valid(u6_cpl_valid), .u6_cpl_data(u6_cpl_data),
    .u7_task_ready(u7_task_ready), .u7_cpl_valid(u7_cpl_valid), .u7_cpl_data(u7_cpl_data),
    .u8_task_ready(u8_task_ready), .u8_cpl_valid(u8_cpl_valid), .u8_cpl_data(u8_cpl_data),
    .u9_task_ready(u9_task_ready), .u9_cpl_valid(u9_cpl_valid), .u9_cpl_data(u9_cpl_data),
    .u10_task_ready(u10_task_ready), .u10_cpl_valid(u10_cpl_valid), .u10_cpl_data(u10_cpl_data),
    .u11_task_ready(u11_task_ready), .u11_cpl_valid(u11_cpl_valid), .u11_cpl_data(u11_cpl_data),
    .u12_task_ready(u12_task_ready), .u12_cpl_valid(u12_cpl_valid), .u12_cpl_data(u12_cpl_data),
    .u13_task_ready(u13_task_ready), .u13_cpl_valid(u13_cpl_valid), .u13_cpl_data(u13_cpl_data),
    .u14_task_ready(u14_task_ready), .u14_cpl_valid(u14_cpl_valid), .u14_cpl_data(u14_cpl_data),
    .u15_task_ready(u15_task_ready), .u15_cpl_valid(u15_cpl_valid), .u15_cpl_data(u15_cpl_data),
    .scan_out(new_scan_out),
    .u0_task_valid(new_task_valid[0]), .u0_task_data(new_task_data[0]), .u0_cpl_ready(new_cpl_ready[0]),
    .u1_task_valid(new_task_valid[1]), .u1_task_data(new_task_data[1]), .u1_cpl_ready(new_cpl_ready[1]),
    .u2_task_valid(new_task_valid[2]), .u2_task_data(new_task_data[2]), .u2_cpl_ready(new_cpl_ready[2]),
    .u3_task_valid(new_task_valid[3]), .u3_task_data(new_task_data[3]), .u3_cpl_ready(new_cpl_ready[3]),
    .u4_task_valid(new_task_valid[4]), .u4_task_data(new_task_data[4]), .u4_cpl_ready(new_cpl_ready[4]),
    .u5_task_valid(new_task_valid[5]), .u5_task_data(new_task_data[5]), .u5_cpl_ready(new_cpl_ready[5]),
    .u6_task_valid(new_task_valid[6]), .u6_task_data(new_task_data[6]), .u6_cpl_ready(new_cpl_ready[6]),
    .u7_task_valid(new_task_valid[7]), .u7_task_data(new_task_data[7]), .u7_cpl_ready(new_cpl_ready[7]),
    .u8_task_valid(new_task_valid[8]), .u8_task_data(new_task_data[8]), .u8_cpl_ready(new_cpl_ready[8]),
    .u9_task_valid(new_task_valid[9]), .u9_task_data(new_task_data[9]), .u9_cpl_ready(new_cpl_ready[9]),
    .u10_task_valid(new_task_valid[10]), .u10_task_data(new_task_data[10]), .u10_cpl_ready(new_cpl_ready[10]),
    .u11_task_valid(new_task_valid[11]), .u11_task_data(new_task_data[11]), .u11_cpl_ready(new_cpl_ready[11]),
    .u12_task_valid(new_task_valid[12]), .u12_task_data(new_task_data[12]), .u12_cpl_ready(new_cpl_ready[12]),
    .u13_task_valid(new_task_valid[13]), .u13_task_data(new_task_data[13]), .u13_cpl_ready(new_cpl_ready[13]),
    .u14_task_valid(new_task_valid[14]), .u14_task_data(new_task_data[14]), .u14_cpl_ready(new_cpl_ready[14]),
    .u15_task_valid(new_task_valid[15]), .u15_task_data(new_task_data[15]), .u15_cpl_ready(new_cpl_ready[15]),
    .sub_ready(new_sub_ready), .axi_awready(new_axi_awready), .axi_wready(new_axi_wready),
    .axi_bvalid(new_axi_bvalid), .axi_bresp(new_axi_bresp), .axi_arready(new_axi_arready),
    .axi_rvalid(new_axi_rvalid), .axi_rdata(new_axi_rdata), .axi_rresp(new_axi_rresp)
  );

  r12_tsu u_old (
    .clk(clk), .aclk(aclk), .rst_n(rst_n), .aresetn(aresetn), .scan_en(scan_en), .scan_in(scan_in),
    .sub_valid(sub_valid), .sub_data(sub_data), .axi_awvalid(axi_awvalid), .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb), .axi_bready(axi_bready),
    .axi_arvalid(axi_arvalid), .axi_araddr(axi_araddr), .axi_rready(axi_rready),
    .u0_task_ready(u0_task_ready), .u0_cpl_valid(u0_cpl_valid), .u0_cpl_data(u0_cpl_data),
    .u1_task_ready(u1_task_ready), .u1_cpl_valid(u1_cpl_valid), .u1_cpl_data(u1_cpl_data),
    .u2_task_ready(u2_task_ready), .u2_cpl_valid(u2_cpl_valid), .u2_cpl_data(u2_cpl_data),
    .u3_task_ready(u3_task_ready), .u3_cpl_valid(u3_cpl_valid), .u3_cpl_data(u3_cpl_data),
    .u4_task_ready(u4_task_ready), .u4_cpl_valid(u4_cpl_valid), .u4_cpl_data(u4_cpl_data),
    .u5_task_ready(u5_task_ready), .u5_cpl_valid(u5_cpl_valid), .u5_cpl_data(u5_cpl_data),
    .u6_task_ready(u6_task_ready), .u6_cpl_valid(u6_cpl_valid), .u6_cpl_data(u6_cpl_data),
    .u7_task_ready(u7_task_ready), .u7_cpl_valid(u7_cpl_valid), .u7_cpl_data(u7_cpl_data),
    .u8_task_ready(u8_task_ready), .u8_cpl_valid(u8_cpl_valid), .u8_cpl_data(u8_cpl_data),
    .u9_task_ready(u9_task_ready), .u9_cpl_valid(u9_cpl_valid), .u9_cpl_data(u9_cpl_data),
    .u10_task_ready(u10_task_ready), .u10_cpl_valid(u10_cpl_valid), .u10_cpl_data(u10_cpl_data),
    .u11_task_ready(u11_task_ready), .u11_cpl_valid(u11_cpl_valid), .u11_cpl_data(u11_cpl_data),
    .u12_task_ready(u12_task_ready), .u12_cpl_valid(u12_cpl_valid), .u12_cpl_data(u12_cpl_data),
    .u13_task_ready(u13_task_ready), .u13_cpl_valid(u13_cpl_valid), .u13_cpl_data(u13_cpl_data),
    .u14_task_ready(u14_task_ready), .u14_cpl_valid(u14_cpl_valid), .u14_cpl_data(u14_cpl_data),
    .u15_task_ready(u15_task_ready), .u15_cpl_valid(u15_cpl_valid), .u15_cpl_data(u15_cpl_data),
    .scan_out(old_scan_out),
    .u0_task_valid(old_task_valid[0]), .u0_task_data(old_task_data[0]), .u0_cpl_ready(old_cpl_ready[0]),
    .u1_task_valid(old_task_valid[1]), .u1_task_data(old_task_data[1]), .u1_cpl_ready(old_cpl_ready[1]),
    .u2_task_valid(old_task_valid[2]), .u2_task_data(old_task_data[2]), .u2_cpl_ready(old_cpl_ready[2]),
    .u3_task_valid(old_task_valid[3]), .u3_task_data(old_task_data[3]), .u3_cpl_ready(old_cpl_ready[3]),
    .u4_task_valid(old_task_valid[4]), .u4_task_data(old_task_data[4]), .u4_cpl_ready(old_cpl_ready[4]),
    .u5_task_valid(old_task_valid[5]), .u5_task_data(old_task_data[5]), .u5_cpl_ready(old_cpl_ready[5]),
    .u6_task_valid(old_task_valid[6]), .u6_task_data(old_task_data[6]), .u6_cpl_ready(old_cpl_ready[6]),
    .u7_task_valid(old_task_valid[7]), .u7_task_data(old_task_data[7]), .u7_cpl_ready(old_cpl_ready[7]),
    .u8_task_valid(old_task_valid[8]), .u8_task_data(old_task_data[8]), .u8_cpl_ready(old_cpl_ready[8]),
    .u9_task_valid(old_task_valid[9]), .u9_task_data(old_task_data[9]), .u9_cpl_ready(old_cpl_ready[9]),
    .u10_task_valid(old_task_valid[10]), .u10_task_data(old_task_data[10]), .u10_cpl_ready(old_cpl_ready[10]),
    .u11_task_valid(old_task_valid[11]), .u11_task_data(old_task_data[11]), .u11_cpl_ready(old_cpl_ready[11]),
    .u12_task_valid(old_task_valid[12]), .u12_task_data(old_task_data[12]), .u12_cpl_ready(old_cpl_ready[12]),
    .u13_task_valid(old_task_valid[13]), .u13_task_data(old_task_data[13]), .u13_cpl_ready(old_cpl_ready[13]),
    .u14_task_valid(old_task_valid[14]), .u14_task_data(old_task_data[14]), .u14_cpl_ready(old_cpl_ready[14]),
    .u15_task_valid(old_task_valid[15]), .u15_task_data(old_task_data[15]), .u15_cpl_ready(old_cpl_ready[15]),
    .sub_ready(old_sub_ready_raw), .axi_awready(old_axi_awready), .axi_wready(old_axi_wready),
    .axi_bvalid(old_axi_bvalid), .axi_bresp(old_axi_bresp), .axi_arready(old_axi_arready),
    .axi_rvalid(old_axi_rvalid), .axi_rdata(old_axi_rdata), .axi_rresp(old_axi_rresp)
  );

  // The bad case delays release 1.2's sub_ready by a cycle, which the comparison must catch.
`ifdef LOCKSTEP_FAULT
  always_ff @(posedge clk) old_sub_ready <= old_sub_ready_raw;
`else
  assign old_sub_ready = old_sub_ready_raw;
`endif

  // the testbench sees this release
  assign scan_out = new_scan_out;
  assign u0_task_valid = new_task_valid[0];
  assign u0_task_data = new_task_data[0];
  assign u0_cpl_ready = new_cpl_ready[0];
  assign u1_task_valid = new_task_valid[1];
  assign u1_task_data = new_task_data[1];
  assign u1_cpl_ready = new_cpl_ready[1];
  assign u2_task_valid = new_task_valid[2];
  assign u2_task_data = new_task_data[2];
  assign u2_cpl_ready = new_cpl_ready[2];
  assign u3_task_valid = new_task_valid[3];
  assign u3_task_data = new_task_data[3];
  assign u3_cpl_ready = new_cpl_ready[3];
  assign u4_task_valid = new_task_valid[4];
  assign u4_task_data = new_task_data[4];
  assign u4_cpl_ready = new_cpl_ready[4];
  assign u5_task_valid = new_task_valid[5];
  assign u5_task_data = new_task_data[5];
  assign u5_cpl_ready = new_cpl_ready[5];
  assign u6_task_valid = new_task_valid[6];
  assign u6_task_data = new_task_data[6];
  assign u6_cpl_ready = new_cpl_ready[6];
  assign u7_task_valid = new_task_valid[7];
  assign u7_task_data = new_task_data[7];
  assign u7_cpl_ready = new_cpl_ready[7];
  assign u8_task_valid = new_task_valid[8];
  assign u8_task_data = new_task_data[8];
  assign u8_cpl_ready = new_cpl_ready[8];
  assign u9_task_valid = new_task_valid[9];
  assign u9_task_data = new_task_data[9];
  assign u9_cpl_ready = new_cpl_ready[9];
  assign u10_task_valid = new_task_valid[10];
  assign u10_task_data = new_task_data[10];
  assign u10_cpl_ready = new_cpl_ready[10];
  assign u11_task_valid = new_task_valid[11];
  assign u11_task_data = new_task_data[11];
  assign u11_cpl_ready = new_cpl_ready[11];
  assign u12_task_valid = new_task_valid[12];
  assign u12_task_data = new_task_data[12];
  assign u12_cpl_ready = new_cpl_ready[12];
  assign u13_task_valid = new_task_valid[13];
  assign u13_task_data = new_task_data[13];
  assign u13_cpl_ready = new_cpl_ready[13];
  assign u14_task_valid = new_task_valid[14];
  assign u14_task_data = new_task_data[14];
  assign u14_cpl_ready = new_cpl_ready[14];
  assign u15_task_valid = new_task_valid[15];
  assign u15_task_data = new_task_data[15];
  assign u15_cpl_ready = new_cpl_ready[15];
  assign sub_ready = new_sub_ready;
  assign axi_awready = new_axi_awready;
  assign axi_wready = new_axi_wready;
  assign axi_bvalid = new_axi_bvalid;
  assign axi_bresp = new_axi_bresp;
  assign axi_arready = new_axi_arready;
  assign axi_rvalid = new_axi_rvalid;
  assign axi_rdata = new_axi_rdata;
  assign axi_rresp = new_axi_rresp;

  // comparison
  // It starts once both resets have been low, and takes every output at the falling edge, where both clocks'
  // outputs have settled. It ends at the first AXI reset alone. From the first stage of that reset on, this
  // release takes the reset values of CONTROL, THRESHOLD and STEER_MASK, and release 1.2 only from the
  // register's own reset three aclk edges later, so their task ports part, and task data that no reset clears
  // can differ long after.
  bit started;
  bit ended;
  longint compared;
  int mismatches;

  function automatic void differ(string name, logic [127:0] new_value, logic [127:0] old_value);
    mismatches++;
    if (mismatches <= 10)
      $display("LOCKSTEP FAIL at %0t: %s is %h here and %h in release 1.2", $realtime, name, new_value, old_value);
    if (mismatches == 1) $error("lockstep mismatch");
  endfunction

  always @(negedge clk) begin
    if (started && !ended && rst_n && !aresetn) begin
      ended = 1'b1;
      $display("lockstep: comparison ended at %0t by an AXI reset alone", $realtime);
    end
    if (!rst_n && !aresetn) started = 1'b1;
    if (started && !ended) begin
      compared++;
      if (new_scan_out !== old_scan_out) differ("scan_out", 128'(new_scan_out), 128'(old_scan_out));
      for (int unit = 0; unit < 16; unit++) begin
        if (new_task_valid[unit] !== old_task_valid[unit])
          differ($sformatf("u%0d_task_valid", unit), 128'(new_task_valid[unit]), 128'(old_task_valid[unit]));
        if (new_task_data[unit] !== old_task_data[unit])
          differ($sformatf("u%0d_task_data", unit), 128'(new_task_data[unit]), 128'(old_task_data[unit]));
        if (new_cpl_ready[unit] !== old_cpl_ready[unit])
          differ($sformatf("u%0d_cpl_ready", unit), 128'(new_cpl_ready[unit]), 128'(old_cpl_ready[unit]));
      end
      if (new_sub_ready !== old_sub_ready) differ("sub_ready", 128'(new_sub_ready), 128'(old_sub_ready));
      if (new_axi_awready !== old_axi_awready) differ("axi_awready", 128'(new_axi_awready), 128'(old_axi_awready));
      if (new_axi_wready !== old_axi_wready) differ("axi_wready", 128'(new_axi_wready), 128'(old_axi_wready));
      if (new_axi_bvalid !== old_axi_bvalid) differ("axi_bvalid", 128'(new_axi_bvalid), 128'(old_axi_bvalid));
      if (new_axi_bresp !== old_axi_bresp) differ("axi_bresp", 128'(new_axi_bresp), 128'(old_axi_bresp));
      if (new_axi_arready !== old_axi_arready) differ("axi_arready", 128'(new_axi_arready), 128'(old_axi_arready));
      if (new_axi_rvalid !== old_axi_rvalid) differ("axi_rvalid", 128'(new_axi_rvalid), 128'(old_axi_rvalid));
      if (new_axi_rdata !== old_axi_rdata) differ("axi_rdata", 128'(new_axi_rdata), 128'(old_axi_rdata));
      if (new_axi_rresp !== old_axi_rresp) differ("axi_rresp", 128'(new_axi_rresp), 128'(old_axi_rresp));
    end
  end

  final $display("lockstep: %0d cycles compared, %0d mismatches", compared, mismatches);

endmodule
