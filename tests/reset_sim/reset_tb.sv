// Four-state check that no control output is unknown after both resets
module reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int UNITS = 16;
  localparam int RESET_CYCLES = 12;
  localparam int READY_TIMEOUT = 200;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int EXPECTED_TASKS = 2 * UNITS;
  localparam int SPREAD_TASKS = 192;
  localparam int SPREAD_SHARE = SPREAD_TASKS / UNITS;
  localparam int SPREAD_CYCLES = 700;
  localparam real PERIOD = 1.176;

  // clk, and aclk at half its rate with aligned rising edges
  // Handshakes are counted just ahead of each rising edge, because a zero-delay netlist may update its outputs
  // before a process woken by the edge itself reads them.
  localparam real GUARD = 0.05;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  int cycle = 0;
  event edge_ahead;

  always begin
    #(PERIOD / 2.0 - GUARD);
    -> edge_ahead;
    #(GUARD);
    clk = 1'b1;
    aclk = ~aclk;
    cycle++;
    #(PERIOD / 2.0);
    clk = 1'b0;
  end

  // design under test
  logic rst_n;
  logic aresetn;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  wire [UNITS-1:0] task_valid;
  wire [63:0] task_data [UNITS];
  logic [UNITS-1:0] task_ready;
  logic [UNITS-1:0] cpl_valid;
  logic [31:0] cpl_data [UNITS];
  wire [UNITS-1:0] cpl_ready;
  logic sub_valid;
  logic [127:0] sub_data;
  wire sub_ready;
  logic axi_awvalid;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bready;
  logic axi_arvalid;
  logic [11:0] axi_araddr;
  logic axi_rready;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

`define UNIT_PORTS(n) \
    .u``n``_task_valid (task_valid[n]), .u``n``_task_data (task_data[n]), .u``n``_task_ready (task_ready[n]), \
    .u``n``_cpl_valid (cpl_valid[n]), .u``n``_cpl_data (cpl_data[n]), .u``n``_cpl_ready (cpl_ready[n]),

  tsu dut (
    `UNIT_PORTS(0) `UNIT_PORTS(1) `UNIT_PORTS(2) `UNIT_PORTS(3)
    `UNIT_PORTS(4) `UNIT_PORTS(5) `UNIT_PORTS(6) `UNIT_PORTS(7)
    `UNIT_PORTS(8) `UNIT_PORTS(9) `UNIT_PORTS(10) `UNIT_PORTS(11)
    `UNIT_PORTS(12) `UNIT_PORTS(13) `UNIT_PORTS(14) `UNIT_PORTS(15)
    .clk (clk), .aclk (aclk), .rst_n (rst_n), .aresetn (aresetn),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out),
    .sub_valid (sub_valid), .sub_data (sub_data), .sub_ready (sub_ready),
    .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid), .axi_wready (axi_wready), .axi_wdata (axi_wdata), .axi_wstrb (axi_wstrb),
    .axi_bvalid (axi_bvalid), .axi_bready (axi_bready), .axi_bresp (axi_bresp),
    .axi_arvalid (axi_arvalid), .axi_arready (axi_arready), .axi_araddr (axi_araddr),
    .axi_rvalid (axi_rvalid), .axi_rready (axi_rready), .axi_rdata (axi_rdata), .axi_rresp (axi_rresp)
  );

`undef UNIT_PORTS

  // control outputs under check
  typedef struct {
    string name;
    logic value;
  } control_bit;

  function automatic void collect(ref control_bit bits[$]);
    bits.delete();
    for (int unit = 0; unit < UNITS; unit++) begin
      bits.push_back('{$sformatf("u%0d_task_valid", unit), task_valid[unit]});
      bits.push_back('{$sformatf("u%0d_cpl_ready", unit), cpl_ready[unit]});
    end
    bits.push_back('{"sub_ready", sub_ready});
    bits.push_back('{"axi_awready", axi_awready});
    bits.push_back('{"axi_wready", axi_wready});
    bits.push_back('{"axi_bvalid", axi_bvalid});
    bits.push_back('{"axi_bresp[0]", axi_bresp[0]});
    bits.push_back('{"axi_bresp[1]", axi_bresp[1]});
    bits.push_back('{"axi_arready", axi_arready});
    bits.push_back('{"axi_rvalid", axi_rvalid});
    bits.push_back('{"axi_rresp[0]", axi_rresp[0]});
    bits.push_back('{"axi_rresp[1]", axi_rresp[1]});
    for (int chain = 0; chain < 16; chain++) begin
      bits.push_back('{$sformatf("scan_out[%0d]", chain), scan_out[chain]});
    end
  endfunction

  bit checking = 1'b0;
  int checked_cycles = 0;
  bit core_first;
  int unknown_count = 0;
  int unknown_by_name [string];

  // Outputs are sampled mid-cycle, where both the RTL and a zero-delay netlist have settled.
  always @(negedge clk) begin
    if (checking) begin
      control_bit bits[$];
      collect(bits);
      checked_cycles++;
      foreach (bits[index]) begin
        if ($isunknown(bits[index].value)) begin
          unknown_count++;
          if (!unknown_by_name.exists(bits[index].name)) begin
            unknown_by_name[bits[index].name] = 0;
            $display("reset_sim: cycle %0d: %s is %b", cycle, bits[index].name, bits[index].value);
          end
          unknown_by_name[bits[index].name]++;
        end
      end
      for (int unit = 0; unit < UNITS; unit++) begin
        if (task_valid[unit] === 1'b1 && $isunknown(task_data[unit])) begin
          unknown_count++;
          if (!unknown_by_name.exists($sformatf("u%0d_task_data", unit))) begin
            unknown_by_name[$sformatf("u%0d_task_data", unit)] = 0;
            $display("reset_sim: cycle %0d: u%0d_task_data is %h while valid", cycle, unit, task_data[unit]);
          end
          unknown_by_name[$sformatf("u%0d_task_data", unit)]++;
        end
      end
    end
  end

  // Each unit takes its tasks on a random pattern, and answers the first task of a pair with the completion
  // that releases the second.
  int delivered = 0;
  int spread_delivered [UNITS];
  int share_misses = 0;
  int commands_taken = 0;
  int completions = 0;
  logic [31:0] pending_completion [UNITS][$];

  always @(edge_ahead) begin
    if (checking) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        if (task_valid[unit] === 1'b1 && task_ready[unit]) begin
          delivered++;
          if (task_data[unit][15:12] == 4'h3) spread_delivered[unit]++;
          if (task_data[unit][15:12] == 4'h1) begin
            pending_completion[unit].push_back({13'd0, task_data[unit][9:0], task_data[unit][9], task_data[unit][8:1]});
          end
        end
        if (cpl_valid[unit] && cpl_ready[unit] === 1'b1) begin
          completions++;
          void'(pending_completion[unit].pop_front());
        end
      end
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        task_ready[unit] <= $urandom_range(3) != 0;
        cpl_valid[unit] <= pending_completion[unit].size() > 0;
        if (pending_completion[unit].size() > 0) begin
          cpl_data[unit] <= pending_completion[unit][0];
        end
      end
    end
  end

  // submission
  function automatic logic [127:0] task_command(int bank, int slot, int count, int unit, int kind);
    logic [63:0] record;
    record = {1'b1, 4'(unit), 2'b00, 41'd0, 4'(kind), 2'b00, 1'(bank), 9'(slot)};
    return {2'b01, 44'd0, 8'(count), 1'(bank), 9'(slot), record};
  endfunction

  // The context names the first task of a pair as its producer and the second as its only consumer.
  function automatic logic [127:0] context_command(int bank, int index, int slot);
    logic [63:0] word;
    word = {15'd0, 3'd1, 27'd0, 9'(slot + 1), 1'(bank), 9'(slot)};
    return {2'b10, 53'd0, 1'(bank), 8'(index), word};
  endfunction

  task automatic submit(input logic [127:0] command);
    @(negedge clk);
    sub_valid <= 1'b1;
    sub_data <= command;
    do @(edge_ahead); while (sub_ready !== 1'b1);
    commands_taken++;
    @(negedge clk);
    sub_valid <= 1'b0;
  endtask

  // untargeted cost-3 tasks at count 0, all in bank 0
  function automatic logic [127:0] untargeted_command(int slot);
    logic [63:0] record;
    record = {1'b0, 4'd0, 2'b11, 41'd0, 4'h3, 2'b00, 1'b0, 9'(slot)};
    return {2'b01, 44'd0, 8'd0, 1'b0, 9'(slot), record};
  endfunction

  task automatic submit_untargeted();
    for (int slot = 0; slot < SPREAD_TASKS; slot++) submit(untargeted_command(slot));
  endtask

  task automatic submit_pairs();
    for (int unit = 0; unit < UNITS; unit++) begin
      int bank = unit % 2;
      int slot = 2 * unit;
      submit(context_command(bank, unit, slot));
      submit(task_command(bank, slot + 1, 1, (unit + 5) % UNITS, 2));
      submit(task_command(bank, slot, 0, unit, 1));
    end
  endtask

  // AXI4-Lite
  int axi_responses = 0;

  // An edge ahead with aclk low is an aclk rising edge.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk);
    axi_awvalid <= 1'b1;
    axi_wvalid <= 1'b1;
    axi_awaddr <= address;
    axi_wdata <= data;
    axi_wstrb <= 4'hF;
    do @(edge_ahead); while (aclk || axi_awready !== 1'b1);
    @(negedge clk);
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    do @(edge_ahead); while (aclk || axi_bvalid !== 1'b1);
    axi_responses++;
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(negedge clk);
    axi_arvalid <= 1'b1;
    axi_araddr <= address;
    do @(edge_ahead); while (aclk || axi_arready !== 1'b1);
    @(negedge clk);
    axi_arvalid <= 1'b0;
    do @(edge_ahead); while (aclk || axi_rvalid !== 1'b1);
    axi_responses++;
  endtask

  task automatic axi_traffic();
    axi_write(12'h004, 32'h20);
    axi_read(12'h008);
    axi_read(12'h100);
    axi_write(12'h020, 32'h1);
    axi_read(12'h020);
    axi_write(12'h000, 32'h3);
  endtask

  // idle inputs and both resets
  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    task_ready = '0;
    cpl_valid = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      cpl_data[unit] = '0;
    end
    sub_valid = 1'b0;
    sub_data = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;

    // With +core_first, rst_n is sampled low on clk edges 1 and 2 and aresetn on aclk edges 1 to 9, so the first
    // allowance load comes before the AXI reset has set THRESHOLD and STEER_MASK.
    core_first = $test$plusargs("core_first");
    if (core_first) begin
      repeat (2) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      repeat (8) @(posedge clk);
      @(negedge clk);
      aresetn = 1'b1;
    end else begin
      repeat (RESET_CYCLES) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      aresetn = 1'b1;
    end
    checking = 1'b1;
    $display("reset_sim: resets released at cycle %0d", cycle);

    // sweep
    fork
      begin
        wait (sub_ready === 1'b1);
        $display("reset_sim: core ready at cycle %0d", cycle);
      end
      begin
        repeat (READY_TIMEOUT) @(posedge clk);
        $error("reset_sim: sub_ready not high within %0d cycles of the release", READY_TIMEOUT);
        $finish;
      end
    join_any
    disable fork;

    // traffic
    fork
      if (core_first) submit_untargeted();
      else submit_pairs();
      axi_traffic();
    join_none
    repeat (core_first ? SPREAD_CYCLES : TRAFFIC_CYCLES) @(posedge clk);

    checking = 1'b0;
    $display("reset_sim: %0d cycles checked, %0d commands taken, %0d tasks delivered of %0d, %0d completions, %0d AXI %s",
             checked_cycles, commands_taken, delivered, core_first ? SPREAD_TASKS : EXPECTED_TASKS, completions,
             axi_responses, "responses");
    foreach (unknown_by_name[name]) begin
      $display("reset_sim: %s unknown in %0d of %0d cycles", name, unknown_by_name[name], checked_cycles);
    end
    // Every unit has an allowance of 48 from the first load, and one bank takes every task, so each gets 12.
    if (core_first) begin
      $display("reset_sim: untargeted tasks by unit %p", spread_delivered);
      foreach (spread_delivered[unit]) begin
        if (spread_delivered[unit] !== SPREAD_SHARE) begin
          share_misses++;
          $display("reset_sim: unit %0d received %0d untargeted cost-3 tasks, an allowance of 48 admits exactly %0d",
                   unit, spread_delivered[unit], SPREAD_SHARE);
        end
      end
    end
    if (unknown_count > 0) begin
      $error("reset_sim: FAIL, %0d unknown control output samples", unknown_count);
    end else if (share_misses > 0) begin
      $error("reset_sim: FAIL, %0d units without their share of the untargeted tasks", share_misses);
    end else if (delivered != (core_first ? SPREAD_TASKS : EXPECTED_TASKS) || axi_responses != 6) begin
      $error("reset_sim: FAIL, the traffic did not complete, so the check is void");
    end else begin
      $display("reset_sim: PASS");
    end
    $finish;
  end

endmodule
