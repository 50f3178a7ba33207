// Task scheduling unit of one compute cluster.
//
// Completions from the sixteen units reach the two dependency banks through their completion ports, and submitted
// commands reach them through the submission unit. Ready tasks leave the banks' arc queues through the two
// injectors onto an 18-station ring, and each unit station ejects the flits addressed to it into its eject queue
// and task port. The sampler steers untargeted tasks from the eject-queue occupancies, and the AXI slave on aclk
// holds the configuration and reads the event counters.
module tsu #(
  parameter int READY_DEPTH = 24
) (
  input  logic          clk,
  input  logic          aclk,
  input  logic          rst_n,
  input  logic          aresetn,
  input  logic          scan_en,
  // Read only once the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  logic [11:0]           core_reset_n;
  logic                  core_reset_sampled_n;
  logic                  core_reset_branch_n;
  logic                  axi_reset_n;
  logic                  axi_reset_sampled_n;
  logic                  axi_reset_branch_n;
  logic                  core_ready;
  logic [1:0]            sweep_done;

  logic [1:0][15:0]      send_valid;
  logic [15:0][18:0]     send_data;
  logic [1:0][15:0]      credit_return;

  logic [1:0]            cmd_valid;
  logic [81:0]           cmd_data;
  logic [1:0]            cmd_issued;

  logic [1:0][1:0]       bank_ready_valid;
  logic [1:0][1:0][69:0] bank_ready_entry;
  logic [1:0][1:0]       bank_ready_take;
  logic [1:0][1:0]       injector_ready_valid;
  logic [1:0][1:0][69:0] injector_ready_entry;
  logic [1:0][1:0]       injector_ready_take;

  logic [1:0][1:0][3:0]  steer_unit;
  logic [1:0][1:0]       steer_allowed;
  logic [1:0]            steer_fallback;
  logic [1:0]            steer_spent;
  logic [1:0]            steer_masked;
  logic [1:0]            steer_ready;
  logic [1:0]            steer_take;
  logic [1:0]            steer_take_arc;
  logic [1:0][1:0]       steer_take_cost;

  logic [1:0][3:0][3:0]  retarget_candidate;
  logic [1:0][3:0]       retarget_eligible;
  logic [1:0]            retarget_take;
  logic [1:0][3:0]       retarget_missed;
  logic [1:0][3:0]       retarget_chosen;
  logic [1:0][1:0]       retarget_cost;

  logic [17:0][71:0]     ring_slot;
  logic [15:0][6:0]      occupancy;
  logic [15:0]           eject;
  logic [15:0]           eject_untargeted;
  logic [15:0][6:0]      snapshot;
  logic [1:0][7:0]       arc_eject;

  logic [1:0]            inject_enable;
  logic [6:0]            threshold;
  logic [15:0]           steer_mask;
  logic [1:0]            event_inject;
  logic [1:0]            event_retarget;
  logic [1:0]            event_decrement;
  logic [1:0]            event_error_context;
  logic [1:0]            event_error_producer;
  logic [1:0]            event_error_counter;
  logic [2:0]            event_error_command;
  logic [7:0][31:0]      counter_value;

  // Chains are stitched in layout.
  assign scan_out = 16'd0;

  // resets
  tsu_reset u_reset (
    .clk                  (clk),
    .rst_n                (rst_n),
    .aclk                 (aclk),
    .aresetn              (aresetn),
    .core_reset_sampled_n (core_reset_sampled_n),
    .core_reset_branch_n  (core_reset_branch_n),
    .core_reset_n         (core_reset_n),
    .axi_reset_sampled_n  (axi_reset_sampled_n),
    .axi_reset_branch_n   (axi_reset_branch_n),
    .axi_reset_n          (axi_reset_n)
  );

  // The sampled reset term drops core_ready one edge after rst_n is sampled low, so the port ready registers are
  // already low on the edge at which the leaves reset the core. The branch term keeps it low until the leaves have
  // reset the sweep, since after a reset one edge long the sampled term is high again first.
  always_ff @(posedge clk) begin
    if (!core_reset_n[11]) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= sweep_done[0] & sweep_done[1] & core_reset_sampled_n & core_reset_branch_n;
    end
  end

  // Ring positions: 0 U0, 1 U1, 2 U2, 3 U3, 4 I0, 5 U4, 6 U5, 7 U6, 8 U7, 9 U15, 10 U14, 11 U13, 12 U12, 13 I1,
  // 14 U11, 15 U10, 16 U9, 17 U8. Each slot register feeds the next position's flit_in.

  // stations
  tsu_station #(
    .UNIT (0)
  ) u_station_0 (
    .clk              (clk),
    .reset_n          (core_reset_n[0]),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .flit_in          (ring_slot[17]),
    .flit_out         (ring_slot[0]),
    .task_valid       (u0_task_valid),
    .task_data        (u0_task_data),
    .task_ready       (u0_task_ready),
    .occupancy        (occupancy[0]),
    .eject            (eject[0]),
    .eject_untargeted (eject_untargeted[0])
  );

  tsu_station #(
    .UNIT (1)
  ) u_station_1 (
    .clk              (clk),
    .reset_n          (core_reset_n[1]),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .flit_in          (ring_slot[0]),
    .flit_out         (ring_slot[1]),
    .task_valid       (u1_task_valid),
    .task_data        (u1_task_data),
    .task_ready       (u1_task_ready),
    .occupancy        (occupancy[1]),
    .eject            (eject[1]),
    .eject_untargeted (eject_untargeted[1])
  );

  tsu_station #(
    .UNIT (2)
  ) u_station_2 (
    .clk              (clk),
    .reset_n          (core_reset_n[2]),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .flit_in          (ring_slot[1]),
    .flit_out         (ring_slot[2]),
    .task_valid       (u2_task_valid),
    .task_data        (u2_task_data),
    .task_ready       (u2_task_ready),
    .occupancy        (occupancy[2]),
    .eject            (eject[2]),
    .eject_untargeted (eject_untargeted[2])
  );

  tsu_station #(
    .UNIT (3)
  ) u_station_3 (
    .clk              (clk),
    .reset_n          (core_reset_n[3]),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .flit_in          (ring_slot[2]),
    .flit_out         (ring_slot[3]),
    .task_valid       (u3_task_valid),
    .task_data        (u3_task_data),
    .task_ready       (u3_task_ready),
    .occupancy        (occupancy[3]),
    .eject            (eject[3]),
    .eject_untargeted (eject_untargeted[3])
  );

  tsu_station #(
    .UNIT (4)
  ) u_station_4 (
    .clk              (clk),
    .reset_n          (core_reset_n[4]),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .flit_in          (ring_slot[4]),
    .flit_out         (ring_slot[5]),
    .task_valid       (u4_task_valid),
    .task_data        (u4_task_data),
    .task_ready       (u4_task_ready),
    .occupancy        (occupancy[4]),
    .eject            (eject[4]),
    .eject_untargeted (eject_untargeted[4])
  );

  tsu_station #(
    .UNIT (5)
  ) u_station_5 (
    .clk              (clk),
    .reset_n          (core_reset_n[5]),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .flit_in          (ring_slot[5]),
    .flit_out         (ring_slot[6]),
    .task_valid       (u5_task_valid),
    .task_data        (u5_task_data),
    .task_ready       (u5_task_ready),
    .occupancy        (occupancy[5]),
    .eject            (eject[5]),
    .eject_untargeted (eject_untargeted[5])
  );

  tsu_station #(
    .UNIT (6)
  ) u_station_6 (
    .clk              (clk),
    .reset_n          (core_reset_n[6]),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .flit_in          (ring_slot[6]),
    .flit_out         (ring_slot[7]),
    .task_valid       (u6_task_valid),
    .task_data        (u6_task_data),
    .task_ready       (u6_task_ready),
    .occupancy        (occupancy[6]),
    .eject            (eject[6]),
    .eject_untargeted (eject_untargeted[6])
  );

  tsu_station #(
    .UNIT (7)
  ) u_station_7 (
    .clk              (clk),
    .reset_n          (core_reset_n[7]),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .flit_in          (ring_slot[7]),
    .flit_out         (ring_slot[8]),
    .task_valid       (u7_task_valid),
    .task_data        (u7_task_data),
    .task_ready       (u7_task_ready),
    .occupancy        (occupancy[7]),
    .eject            (eject[7]),
    .eject_untargeted (eject_untargeted[7])
  );

  tsu_station #(
    .UNIT (8)
  ) u_station_8 (
    .clk              (clk),
    .reset_n          (core_reset_n[0]),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .flit_in          (ring_slot[16]),
    .flit_out         (ring_slot[17]),
    .task_valid       (u8_task_valid),
    .task_data        (u8_task_data),
    .task_ready       (u8_task_ready),
    .occupancy        (occupancy[8]),
    .eject            (eject[8]),
    .eject_untargeted (eject_untargeted[8])
  );

  tsu_station #(
    .UNIT (9)
  ) u_station_9 (
    .clk              (clk),
    .reset_n          (core_reset_n[1]),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .flit_in          (ring_slot[15]),
    .flit_out         (ring_slot[16]),
    .task_valid       (u9_task_valid),
    .task_data        (u9_task_data),
    .task_ready       (u9_task_ready),
    .occupancy        (occupancy[9]),
    .eject            (eject[9]),
    .eject_untargeted (eject_untargeted[9])
  );

  tsu_station #(
    .UNIT (10)
  ) u_station_10 (
    .clk              (clk),
    .reset_n          (core_reset_n[2]),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .flit_in          (ring_slot[14]),
    .flit_out         (ring_slot[15]),
    .task_valid       (u10_task_valid),
    .task_data        (u10_task_data),
    .task_ready       (u10_task_ready),
    .occupancy        (occupancy[10]),
    .eject            (eject[10]),
    .eject_untargeted (eject_untargeted[10])
  );

  tsu_station #(
    .UNIT (11)
  ) u_station_11 (
    .clk              (clk),
    .reset_n          (core_reset_n[3]),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .flit_in          (ring_slot[13]),
    .flit_out         (ring_slot[14]),
    .task_valid       (u11_task_valid),
    .task_data        (u11_task_data),
    .task_ready       (u11_task_ready),
    .occupancy        (occupancy[11]),
    .eject            (eject[11]),
    .eject_untargeted (eject_untargeted[11])
  );

  tsu_station #(
    .UNIT (12)
  ) u_station_12 (
    .clk              (clk),
    .reset_n          (core_reset_n[4]),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .flit_in          (ring_slot[11]),
    .flit_out         (ring_slot[12]),
    .task_valid       (u12_task_valid),
    .task_data        (u12_task_data),
    .task_ready       (u12_task_ready),
    .occupancy        (occupancy[12]),
    .eject            (eject[12]),
    .eject_untargeted (eject_untargeted[12])
  );

  tsu_station #(
    .UNIT (13)
  ) u_station_13 (
    .clk              (clk),
    .reset_n          (core_reset_n[5]),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .flit_in          (ring_slot[10]),
    .flit_out         (ring_slot[11]),
    .task_valid       (u13_task_valid),
    .task_data        (u13_task_data),
    .task_ready       (u13_task_ready),
    .occupancy        (occupancy[13]),
    .eject            (eject[13]),
    .eject_untargeted (eject_untargeted[13])
  );

  tsu_station #(
    .UNIT (14)
  ) u_station_14 (
    .clk              (clk),
    .reset_n          (core_reset_n[6]),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .flit_in          (ring_slot[9]),
    .flit_out         (ring_slot[10]),
    .task_valid       (u14_task_valid),
    .task_data        (u14_task_data),
    .task_ready       (u14_task_ready),
    .occupancy        (occupancy[14]),
    .eject            (eject[14]),
    .eject_untargeted (eject_untargeted[14])
  );

  tsu_station #(
    .UNIT (15)
  ) u_station_15 (
    .clk              (clk),
    .reset_n          (core_reset_n[7]),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .flit_in          (ring_slot[8]),
    .flit_out         (ring_slot[9]),
    .task_valid       (u15_task_valid),
    .task_data        (u15_task_data),
    .task_ready       (u15_task_ready),
    .occupancy        (occupancy[15]),
    .eject            (eject[15]),
    .eject_untargeted (eject_untargeted[15])
  );

  // completion ports
  tsu_cpl_port u_cpl_port_0 (
    .clk           (clk),
    .reset_n       (core_reset_n[0]),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .cpl_valid     (u0_cpl_valid),
    .cpl_data      (u0_cpl_data),
    .cpl_ready     (u0_cpl_ready),
    .send_valid    ({send_valid[1][0], send_valid[0][0]}),
    .send_data     (send_data[0]),
    .credit_return ({credit_return[1][0], credit_return[0][0]})
  );

  tsu_cpl_port u_cpl_port_1 (
    .clk           (clk),
    .reset_n       (core_reset_n[1]),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .cpl_valid     (u1_cpl_valid),
    .cpl_data      (u1_cpl_data),
    .cpl_ready     (u1_cpl_ready),
    .send_valid    ({send_valid[1][1], send_valid[0][1]}),
    .send_data     (send_data[1]),
    .credit_return ({credit_return[1][1], credit_return[0][1]})
  );

  tsu_cpl_port u_cpl_port_2 (
    .clk           (clk),
    .reset_n       (core_reset_n[2]),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .cpl_valid     (u2_cpl_valid),
    .cpl_data      (u2_cpl_data),
    .cpl_ready     (u2_cpl_ready),
    .send_valid    ({send_valid[1][2], send_valid[0][2]}),
    .send_data     (send_data[2]),
    .credit_return ({credit_return[1][2], credit_return[0][2]})
  );

  tsu_cpl_port u_cpl_port_3 (
    .clk           (clk),
    .reset_n       (core_reset_n[3]),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .cpl_valid     (u3_cpl_valid),
    .cpl_data      (u3_cpl_data),
    .cpl_ready     (u3_cpl_ready),
    .send_valid    ({send_valid[1][3], send_valid[0][3]}),
    .send_data     (send_data[3]),
    .credit_return ({credit_return[1][3], credit_return[0][3]})
  );

  tsu_cpl_port u_cpl_port_4 (
    .clk           (clk),
    .reset_n       (core_reset_n[4]),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .cpl_valid     (u4_cpl_valid),
    .cpl_data      (u4_cpl_data),
    .cpl_ready     (u4_cpl_ready),
    .send_valid    ({send_valid[1][4], send_valid[0][4]}),
    .send_data     (send_data[4]),
    .credit_return ({credit_return[1][4], credit_return[0][4]})
  );

  tsu_cpl_port u_cpl_port_5 (
    .clk           (clk),
    .reset_n       (core_reset_n[5]),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .cpl_valid     (u5_cpl_valid),
    .cpl_data      (u5_cpl_data),
    .cpl_ready     (u5_cpl_ready),
    .send_valid    ({send_valid[1][5], send_valid[0][5]}),
    .send_data     (send_data[5]),
    .credit_return ({credit_return[1][5], credit_return[0][5]})
  );

  tsu_cpl_port u_cpl_port_6 (
    .clk           (clk),
    .reset_n       (core_reset_n[6]),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .cpl_valid     (u6_cpl_valid),
    .cpl_data      (u6_cpl_data),
    .cpl_ready     (u6_cpl_ready),
    .send_valid    ({send_valid[1][6], send_valid[0][6]}),
    .send_data     (send_data[6]),
    .credit_return ({credit_return[1][6], credit_return[0][6]})
  );

  tsu_cpl_port u_cpl_port_7 (
    .clk           (clk),
    .reset_n       (core_reset_n[7]),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .cpl_valid     (u7_cpl_valid),
    .cpl_data      (u7_cpl_data),
    .cpl_ready     (u7_cpl_ready),
    .send_valid    ({send_valid[1][7], send_valid[0][7]}),
    .send_data     (send_data[7]),
    .credit_return ({credit_return[1][7], credit_return[0][7]})
  );

  tsu_cpl_port u_cpl_port_8 (
    .clk           (clk),
    .reset_n       (core_reset_n[0]),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .cpl_valid     (u8_cpl_valid),
    .cpl_data      (u8_cpl_data),
    .cpl_ready     (u8_cpl_ready),
    .send_valid    ({send_valid[1][8], send_valid[0][8]}),
    .send_data     (send_data[8]),
    .credit_return ({credit_return[1][8], credit_return[0][8]})
  );

  tsu_cpl_port u_cpl_port_9 (
    .clk           (clk),
    .reset_n       (core_reset_n[1]),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .cpl_valid     (u9_cpl_valid),
    .cpl_data      (u9_cpl_data),
    .cpl_ready     (u9_cpl_ready),
    .send_valid    ({send_valid[1][9], send_valid[0][9]}),
    .send_data     (send_data[9]),
    .credit_return ({credit_return[1][9], credit_return[0][9]})
  );

  tsu_cpl_port u_cpl_port_10 (
    .clk           (clk),
    .reset_n       (core_reset_n[2]),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .cpl_valid     (u10_cpl_valid),
    .cpl_data      (u10_cpl_data),
    .cpl_ready     (u10_cpl_ready),
    .send_valid    ({send_valid[1][10], send_valid[0][10]}),
    .send_data     (send_data[10]),
    .credit_return ({credit_return[1][10], credit_return[0][10]})
  );

  tsu_cpl_port u_cpl_port_11 (
    .clk           (clk),
    .reset_n       (core_reset_n[3]),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .cpl_valid     (u11_cpl_valid),
    .cpl_data      (u11_cpl_data),
    .cpl_ready     (u11_cpl_ready),
    .send_valid    ({send_valid[1][11], send_valid[0][11]}),
    .send_data     (send_data[11]),
    .credit_return ({credit_return[1][11], credit_return[0][11]})
  );

  tsu_cpl_port u_cpl_port_12 (
    .clk           (clk),
    .reset_n       (core_reset_n[4]),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .cpl_valid     (u12_cpl_valid),
    .cpl_data      (u12_cpl_data),
    .cpl_ready     (u12_cpl_ready),
    .send_valid    ({send_valid[1][12], send_valid[0][12]}),
    .send_data     (send_data[12]),
    .credit_return ({credit_return[1][12], credit_return[0][12]})
  );

  tsu_cpl_port u_cpl_port_13 (
    .clk           (clk),
    .reset_n       (core_reset_n[5]),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .cpl_valid     (u13_cpl_valid),
    .cpl_data      (u13_cpl_data),
    .cpl_ready     (u13_cpl_ready),
    .send_valid    ({send_valid[1][13], send_valid[0][13]}),
    .send_data     (send_data[13]),
    .credit_return ({credit_return[1][13], credit_return[0][13]})
  );

  tsu_cpl_port u_cpl_port_14 (
    .clk           (clk),
    .reset_n       (core_reset_n[6]),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .cpl_valid     (u14_cpl_valid),
    .cpl_data      (u14_cpl_data),
    .cpl_ready     (u14_cpl_ready),
    .send_valid    ({send_valid[1][14], send_valid[0][14]}),
    .send_data     (send_data[14]),
    .credit_return ({credit_return[1][14], credit_return[0][14]})
  );

  tsu_cpl_port u_cpl_port_15 (
    .clk           (clk),
    .reset_n       (core_reset_n[7]),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .cpl_valid     (u15_cpl_valid),
    .cpl_data      (u15_cpl_data),
    .cpl_ready     (u15_cpl_ready),
    .send_valid    ({send_valid[1][15], send_valid[0][15]}),
    .send_data     (send_data[15]),
    .credit_return ({credit_return[1][15], credit_return[0][15]})
  );

  // dependency banks
  tsu_bank #(
    .BANK        (0),
    .READY_DEPTH (READY_DEPTH)
  ) u_bank0 (
    .clk                  (clk),
    .reset_n              (core_reset_n[8]),
    .scan_en              (scan_en),
    .cpl_valid            (send_valid[0]),
    .cpl_data             (send_data),
    .credit_return        (credit_return[0]),
    .cmd_valid            (cmd_valid[0]),
    .cmd_data             (cmd_data),
    .cmd_issued           (cmd_issued[0]),
    .ready_valid          (bank_ready_valid[0]),
    .ready_entry          (bank_ready_entry[0]),
    .ready_take           (bank_ready_take[0]),
    .steer_unit           (steer_unit[0]),
    .steer_allowed        (steer_allowed[0]),
    .steer_fallback       (steer_fallback),
    .steer_spent          (steer_spent),
    .steer_masked         (steer_masked),
    .steer_ready          (steer_ready[0]),
    .steer_take           (steer_take[0]),
    .steer_take_arc       (steer_take_arc[0]),
    .steer_take_cost      (steer_take_cost[0]),
    .event_decrement      (event_decrement[0]),
    .event_error_context  (event_error_context[0]),
    .event_error_producer (event_error_producer[0]),
    .event_error_counter  (event_error_counter[0]),
    .event_error_command  (event_error_command[1]),
    .sweep_done           (sweep_done[0])
  );

  tsu_bank #(
    .BANK        (1),
    .READY_DEPTH (READY_DEPTH)
  ) u_bank1 (
    .clk                  (clk),
    .reset_n              (core_reset_n[9]),
    .scan_en              (scan_en),
    .cpl_valid            (send_valid[1]),
    .cpl_data             (send_data),
    .credit_return        (credit_return[1]),
    .cmd_valid            (cmd_valid[1]),
    .cmd_data             (cmd_data),
    .cmd_issued           (cmd_issued[1]),
    .ready_valid          (bank_ready_valid[1]),
    .ready_entry          (bank_ready_entry[1]),
    .ready_take           (bank_ready_take[1]),
    .steer_unit           (steer_unit[1]),
    .steer_allowed        (steer_allowed[1]),
    .steer_fallback       (steer_fallback),
    .steer_spent          (steer_spent),
    .steer_masked         (steer_masked),
    .steer_ready          (steer_ready[1]),
    .steer_take           (steer_take[1]),
    .steer_take_arc       (steer_take_arc[1]),
    .steer_take_cost      (steer_take_cost[1]),
    .event_decrement      (event_decrement[1]),
    .event_error_context  (event_error_context[1]),
    .event_error_producer (event_error_producer[1]),
    .event_error_counter  (event_error_counter[1]),
    .event_error_command  (event_error_command[2]),
    .sweep_done           (sweep_done[1])
  );

  // Each injector sees both banks' queues of its own arc.
  for (genvar arc = 0; arc < 2; arc++) begin : g_arc_queue
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank_queue
      assign injector_ready_valid[arc][bank] = bank_ready_valid[bank][arc];
      assign injector_ready_entry[arc][bank] = bank_ready_entry[bank][arc];
      assign bank_ready_take[bank][arc] = injector_ready_take[arc][bank];
    end
  end

  // arc eject pulses in unit order
  assign arc_eject[0] = {eject[15:12], eject[7:4]};
  assign arc_eject[1] = {eject[11:8], eject[3:0]};

  // injectors
  tsu_injector #(
    .ARC (0)
  ) u_injector_0 (
    .clk                (clk),
    .reset_n            (core_reset_n[10]),
    .scan_en            (scan_en),
    .enable             (inject_enable[0]),
    .flit_in            (ring_slot[3]),
    .flit_out           (ring_slot[4]),
    .ready_valid        (injector_ready_valid[0]),
    .ready_entry        (injector_ready_entry[0]),
    .ready_take         (injector_ready_take[0]),
    .eject_in           (arc_eject[0]),
    .retarget_candidate (retarget_candidate[0]),
    .retarget_eligible  (retarget_eligible[0]),
    .retarget_take      (retarget_take[0]),
    .retarget_missed    (retarget_missed[0]),
    .retarget_chosen    (retarget_chosen[0]),
    .retarget_cost      (retarget_cost[0]),
    .event_inject       (event_inject[0]),
    .event_retarget     (event_retarget[0])
  );

  tsu_injector #(
    .ARC (1)
  ) u_injector_1 (
    .clk                (clk),
    .reset_n            (core_reset_n[10]),
    .scan_en            (scan_en),
    .enable             (inject_enable[1]),
    .flit_in            (ring_slot[12]),
    .flit_out           (ring_slot[13]),
    .ready_valid        (injector_ready_valid[1]),
    .ready_entry        (injector_ready_entry[1]),
    .ready_take         (injector_ready_take[1]),
    .eject_in           (arc_eject[1]),
    .retarget_candidate (retarget_candidate[1]),
    .retarget_eligible  (retarget_eligible[1]),
    .retarget_take      (retarget_take[1]),
    .retarget_missed    (retarget_missed[1]),
    .retarget_chosen    (retarget_chosen[1]),
    .retarget_cost      (retarget_cost[1]),
    .event_inject       (event_inject[1]),
    .event_retarget     (event_retarget[1])
  );
  // steering
  tsu_sampler u_sampler (
    .clk                (clk),
    .reset_n            (core_reset_n[10]),
    .occupancy          (occupancy),
    .untargeted_eject   (eject_untargeted),
    .threshold          (threshold),
    .steer_mask         (steer_mask),
    .snapshot           (snapshot),
    .steer_unit         (steer_unit),
    .steer_allowed      (steer_allowed),
    .steer_fallback     (steer_fallback),
    .steer_ready        (steer_ready),
    .steer_spent        (steer_spent),
    .steer_masked       (steer_masked),
    .steer_take         (steer_take),
    .steer_take_arc     (steer_take_arc),
    .steer_take_cost    (steer_take_cost),
    .retarget_candidate (retarget_candidate),
    .retarget_eligible  (retarget_eligible),
    .retarget_take      (retarget_take),
    .retarget_missed    (retarget_missed),
    .retarget_chosen    (retarget_chosen),
    .retarget_cost      (retarget_cost)
  );

  // submission
  tsu_submit u_submit (
    .clk                 (clk),
    .reset_n             (core_reset_n[11]),
    .scan_en             (scan_en),
    .core_ready          (core_ready),
    .sub_valid           (sub_valid),
    .sub_data            (sub_data),
    .sub_ready           (sub_ready),
    .cmd_valid           (cmd_valid),
    .cmd_data            (cmd_data),
    .cmd_issued          (cmd_issued),
    .event_error_command (event_error_command[0])
  );

  // event counters
  tsu_counters u_counters (
    .clk                  (clk),
    .reset_n              (core_reset_n[11]),
    .event_inject         (event_inject),
    .event_eject          (eject),
    .event_retarget       (event_retarget),
    .event_decrement      (event_decrement),
    .event_error_context  (event_error_context),
    .event_error_producer (event_error_producer),
    .event_error_counter  (event_error_counter),
    .event_error_command  (event_error_command),
    .counter_value        (counter_value)
  );

  // configuration
  tsu_axi u_axi (
    .aclk                 (aclk),
    .reset_n              (axi_reset_n),
    .reset_sampled_n      (axi_reset_sampled_n),
    .reset_branch_n       (axi_reset_branch_n),
    .scan_en              (scan_en),
    .core_ready           (core_ready),
    .core_reset_sampled_n (core_reset_sampled_n),
    .counter_value        (counter_value),
    .snapshot             (snapshot),
    .inject_enable        (inject_enable),
    .threshold            (threshold),
    .steer_mask           (steer_mask),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awaddr           (axi_awaddr),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bresp            (axi_bresp),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp)
  );

endmodule
