// Self-checking top-level testbench of the task scheduling unit
module tsu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int UNITS = 16;
  localparam int SLOTS = 512;
  localparam int CONTEXTS = 256;
  localparam int SWEEP_CYCLES = 64;
  localparam int LATENCY_BOUND = 12;
  localparam int UNIT_CAPACITY = 66;
  localparam int SETTLE_CYCLES = 40;

  // register map
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] THRESHOLD = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] OCCUPANCY0 = 12'h010;
  localparam logic [11:0] COUNTER_BASE = 12'h020;
  localparam int INJECTIONS = 0;
  localparam int EJECTIONS = 1;
  localparam int RETARGETS = 2;
  localparam int DECREMENTS = 3;
  localparam int ERR_CONTEXT = 4;
  localparam int ERR_PRODUCER = 5;
  localparam int ERR_COUNTER = 6;
  localparam int ERR_COMMAND = 7;
  localparam logic [31:0] CONTROL_RESET = 32'h3;
  localparam logic [31:0] THRESHOLD_RESET = 32'h30;
  localparam logic [15:0] STATUS_IDENTITY = 16'h5453;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [1:0] OPCODE_TASK = 2'b01;
  localparam logic [1:0] OPCODE_CONTEXT = 2'b10;

  // retarget expectations
  localparam int RETARGETS_NONE = 0;
  localparam int RETARGETS_SOME = 1;

  // clocks
  real period_ns;
  logic clk;
  logic aclk;
  int cycle;

  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      cycle = cycle + 1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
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
  wire axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  wire axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  wire axi_bvalid;
  logic axi_bready;
  wire [1:0] axi_bresp;
  logic axi_arvalid;
  wire axi_arready;
  logic [11:0] axi_araddr;
  wire axi_rvalid;
  logic axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

`define TSU_TB_UNIT(n) \
    .u``n``_task_valid (task_valid[n]), \
    .u``n``_task_data  (task_data[n]), \
    .u``n``_task_ready (task_ready[n]), \
    .u``n``_cpl_valid  (cpl_valid[n]), \
    .u``n``_cpl_data   (cpl_data[n]), \
    .u``n``_cpl_ready  (cpl_ready[n]),

  tsu dut (
    .clk         (clk),
    .aclk        (aclk),
    .rst_n       (rst_n),
    .aresetn     (aresetn),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    `TSU_TB_UNIT(0)
    `TSU_TB_UNIT(1)
    `TSU_TB_UNIT(2)
    `TSU_TB_UNIT(3)
    `TSU_TB_UNIT(4)
    `TSU_TB_UNIT(5)
    `TSU_TB_UNIT(6)
    `TSU_TB_UNIT(7)
    `TSU_TB_UNIT(8)
    `TSU_TB_UNIT(9)
    `TSU_TB_UNIT(10)
    `TSU_TB_UNIT(11)
    `TSU_TB_UNIT(12)
    `TSU_TB_UNIT(13)
    `TSU_TB_UNIT(14)
    `TSU_TB_UNIT(15)
    .sub_valid   (sub_valid),
    .sub_data    (sub_data),
    .sub_ready   (sub_ready),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

`undef TSU_TB_UNIT

  // verdict
  string test_name;
  int failures;
  int watchdog_cycles;
  bit verdict_given;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL test=%s cycle %0d: %s", test_name, cycle, message);
    if (failures >= 10) begin
      $display("BENCH FAIL test=%s: stopped after %0d failures", test_name, failures);
      $error("testbench failure");
    end
  endfunction

  initial begin
    watchdog_cycles = 20000;
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) begin
        $display("BENCH FAIL test=%s: watchdog expired at cycle %0d", test_name, cycle);
        $error("watchdog");
      end
    end
  end

  // xorshift, so that every run repeats whatever the simulator seeds
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // ring geometry
  function automatic int arc_of(int unit);
    return unit[2] ? 0 : 1;
  endfunction

  function automatic int arc_unit(int arc, int index);
    int position;
    position = index % 8;
    if (arc == 0) return position < 4 ? 4 + position : 8 + position;
    return position < 4 ? position : 4 + position;
  endfunction

  // ring order U0 U1 U2 U3 I0 U4 U5 U6 U7 U15 U14 U13 U12 I1 U11 U10 U9 U8
  function automatic int hops(int unit);
    int ring_index;
    int injector_index;
    if (unit < 4) ring_index = unit;
    else if (unit < 8) ring_index = unit + 1;
    else if (unit < 12) ring_index = 25 - unit;
    else ring_index = 24 - unit;
    injector_index = arc_of(unit) == 0 ? 4 : 13;
    return (ring_index - injector_index + 18) % 18;
  endfunction

  // formats
  int record_serial;

  function automatic logic [63:0] make_record(int bank, int slot, int unit, int cost);
    logic [63:0] record;
    record_serial++;
    record[63] = unit >= 0;
    record[62:59] = unit >= 0 ? 4'(unit) : 4'(next_random());
    record[58:57] = 2'(cost);
    record[56:42] = 15'(next_random());
    record[41] = 1'(bank);
    record[40:32] = 9'(slot);
    record[31:0] = 32'(record_serial);
    return record;
  endfunction

  function automatic logic [127:0] filler();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  function automatic logic [127:0] task_command(int bank, int slot, logic [63:0] record, int count);
    logic [127:0] command;
    command = filler();
    command[127:126] = OPCODE_TASK;
    command[81:74] = 8'(count);
    command[73] = 1'(bank);
    command[72:64] = 9'(slot);
    command[63:0] = record;
    return command;
  endfunction

  function automatic logic [63:0] context_word(int producer, int consumer0, int consumer1,
                                               int consumer2, int consumer3, int consumers);
    logic [63:0] word;
    word = {next_random(), next_random()};
    word[9:0] = 10'(producer);
    word[18:10] = 9'(consumer0);
    word[27:19] = 9'(consumer1);
    word[36:28] = 9'(consumer2);
    word[45:37] = 9'(consumer3);
    word[48:46] = 3'(consumers);
    return word;
  endfunction

  function automatic logic [127:0] context_command(int bank, int index, logic [63:0] word);
    logic [127:0] command;
    command = filler();
    command[127:126] = OPCODE_CONTEXT;
    command[72] = 1'(bank);
    command[71:64] = 8'(index);
    command[63:0] = word;
    return command;
  endfunction

  function automatic logic [31:0] completion_word(int bank, int index, int producer);
    logic [31:0] word;
    word = '0;
    word[18:9] = 10'(producer);
    word[8] = 1'(bank);
    word[7:0] = 8'(index);
    return word;
  endfunction

  // reference model of the tables, updated at each handshake
  typedef struct {
    int bank;
    int slot;
    int edge_number;
    int port;
  } release_t;

  logic model_context_valid [2][CONTEXTS];
  logic [63:0] model_context [2][CONTEXTS];
  int model_count [2][SLOTS];
  logic [63:0] model_record [2][SLOTS];
  logic model_busy [2][SLOTS];
  release_t released [logic [63:0]];
  int waiting [logic [63:0]];
  int lost [logic [63:0]];
  int possible [logic [63:0]];
  bit allow_overwrite;
  int lost_until;
  longint expected [8];
  int delivered_total;
  int delivered_unit [UNITS];
  int delivered_at [logic [63:0]];
  int wait_of [logic [63:0]];
  int delivery_unit [logic [63:0]];
  logic [31:0] follow_up [logic [63:0]];
  int model_live;

  // latency bookkeeping
  bit measure_latency;
  int worst_latency;
  int latency_samples;
  int worst_wait;

  // free slots and contexts for generated traffic
  int free_slots [2][$];
  int free_contexts [2][$];

  function automatic void clear_model();
    for (int bank = 0; bank < 2; bank++) begin
      for (int index = 0; index < CONTEXTS; index++) model_context_valid[bank][index] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        model_count[bank][slot] = 0;
        model_busy[bank][slot] = 1'b0;
      end
      free_slots[bank].delete();
      free_contexts[bank].delete();
      for (int slot = 0; slot < SLOTS; slot++) free_slots[bank].push_back(slot);
      for (int index = 0; index < CONTEXTS; index++) free_contexts[bank].push_back(index);
    end
    foreach (released[record]) lost[record] = 1;
    released.delete();
    waiting.delete();
    possible.delete();
    follow_up.delete();
    for (int index = 0; index < 8; index++) expected[index] = 0;
    delivered_total = 0;
  endfunction

  function automatic void release_task(int bank, int slot, int edge_number, int port);
    logic [63:0] record;
    record = model_record[bank][slot];
    waiting.delete(record);
    released[record] = '{bank, slot, edge_number, port};
  endfunction

  function automatic void model_submission(logic [127:0] command, int edge_number);
    int bank;
    int slot;
    int index;
    int count;
    logic [63:0] word;
    case (command[127:126])
      OPCODE_TASK: begin
        bank = int'(command[73]);
        slot = int'(command[72:64]);
        count = int'(command[81:74]);
        if (model_busy[bank][slot]) begin
          if (allow_overwrite && waiting.exists(model_record[bank][slot]))
            waiting.delete(model_record[bank][slot]);
          else
            fail($sformatf("testbench reused busy slot %0d of bank %0d", slot, bank));
        end
        model_record[bank][slot] = command[63:0];
        model_count[bank][slot] = count;
        model_busy[bank][slot] = 1'b1;
        waiting[command[63:0]] = 1;
        if (count == 0) release_task(bank, slot, edge_number, -1);
      end
      OPCODE_CONTEXT: begin
        bank = int'(command[72]);
        index = int'(command[71:64]);
        word = command[63:0];
        if (word[48:46] > 3'd4) begin
          expected[ERR_COMMAND]++;
        end else begin
          model_context_valid[bank][index] = 1'b1;
          model_context[bank][index] = word;
        end
      end
      default: expected[ERR_COMMAND]++;
    endcase
  endfunction

  function automatic void model_completion(int port, logic [31:0] word, int edge_number);
    int bank;
    int index;
    int slot;
    logic [63:0] context_entry;
    if (word[31:19] != '0) begin
      expected[ERR_COMMAND]++;
      return;
    end
    bank = int'(word[8]);
    index = int'(word[7:0]);
    if (!model_context_valid[bank][index]) begin
      expected[ERR_CONTEXT]++;
      return;
    end
    context_entry = model_context[bank][index];
    if (context_entry[9:0] != word[18:9]) begin
      expected[ERR_PRODUCER]++;
      return;
    end
    model_context_valid[bank][index] = 1'b0;
    free_contexts[bank].push_back(index);
    for (int consumer = 0; consumer < int'(context_entry[48:46]); consumer++) begin
      slot = int'(context_entry[10 + 9 * consumer +: 9]);
      if (model_count[bank][slot] == 0) begin
        expected[ERR_COUNTER]++;
      end else begin
        expected[DECREMENTS]++;
        model_count[bank][slot]--;
        if (model_count[bank][slot] == 0) release_task(bank, slot, edge_number, port);
      end
    end
  endfunction

  // stimulus queues
  typedef struct {
    logic [127:0] data;
    int not_before;
    int follow_port;
    logic [31:0] follow_word;
  } command_t;

  typedef struct {
    logic [31:0] data;
    int not_before;
  } completion_t;

  command_t submit_queue [$];
  completion_t completion_queue [UNITS][$];
  logic [UNITS-1:0] cpl_fire;
  logic sub_fire;
  int sub_edge;
  int cpl_edge [UNITS];
  int cpl_count [UNITS];
  int cpl_waiting_since [UNITS];
  int port_stall_limit;
  int ready_percent [UNITS];
  int valid_percent;

  function automatic void queue_command(logic [127:0] command, int not_before = 0);
    submit_queue.push_back('{command, not_before, -1, '0});
  endfunction

  function automatic void queue_task(int bank, int slot, logic [63:0] record, int count);
    queue_command(task_command(bank, slot, record, count));
  endfunction

  function automatic void queue_context(int bank, int index, logic [63:0] word);
    queue_command(context_command(bank, index, word));
  endfunction

  function automatic void queue_completion(int port, logic [31:0] word, int not_before = 0);
    completion_queue[port].push_back('{word, not_before});
  endfunction

  function automatic void flush_stimulus();
    submit_queue.delete();
    for (int port = 0; port < UNITS; port++) completion_queue[port].delete();
    sub_valid = 1'b0;
    cpl_valid = '0;
  endfunction

  // drivers change inputs a quarter period after the rising edge
  task automatic drive_inputs();
    if (sub_fire) sub_valid = 1'b0;
    if (!sub_valid && submit_queue.size() != 0 &&
        submit_queue[0].not_before <= cycle + 1 && random_below(100) < valid_percent) begin
      sub_valid = 1'b1;
      sub_data = submit_queue[0].data;
    end
    for (int port = 0; port < UNITS; port++) begin
      if (cpl_fire[port]) cpl_valid[port] = 1'b0;
      if (!cpl_valid[port] && completion_queue[port].size() != 0 &&
          completion_queue[port][0].not_before <= cycle + 1 && random_below(100) < valid_percent) begin
        cpl_valid[port] = 1'b1;
        cpl_data[port] = completion_queue[port].pop_front().data;
        cpl_waiting_since[port] = cycle + 1;
      end
      task_ready[port] = random_below(100) < ready_percent[port];
    end
    sub_fire = 1'b0;
    cpl_fire = '0;
  endtask

  bit drivers_on;

  initial begin
    drivers_on = 1'b0;
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (drivers_on) drive_inputs();
    end
  end

  task automatic step();
    @(posedge clk);
    #(period_ns * 0.375);
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  // reset windows, as edge numbers
  int core_closed_from;
  int core_closed_until;
  int axi_closed_from;
  int axi_closed_until;
  int axi_response_from;
  int core_reset_edge;
  int core_release_edge;
  int axi_reset_edge;
  int axi_release_edge;
  bit monitor_on;
  bit axi_monitor_on;

  // task port state
  bit presenting [UNITS];
  int present_edge [UNITS];
  logic [63:0] held_data [UNITS];
  bit held [UNITS];

  function automatic void deliver(int unit, logic [63:0] record, int first_edge, int edge_number);
    release_t info;
    int latency;
    if (released.exists(record)) begin
      info = released[record];
      released.delete(record);
      if (record[63] && int'(record[62:59]) != unit)
        fail($sformatf("task %h of bank %0d slot %0d delivered to unit %0d, targeted at unit %0d",
                       record, info.bank, info.slot, unit, record[62:59]));
      if (model_busy[info.bank][info.slot] && model_record[info.bank][info.slot] == record) begin
        model_busy[info.bank][info.slot] = 1'b0;
        free_slots[info.bank].push_back(info.slot);
      end
      delivered_total++;
      delivered_unit[unit]++;
      wait_of[record] = edge_number - info.edge_number;
      if (wait_of[record] > worst_wait) worst_wait = wait_of[record];
      delivered_at[record] = edge_number;
      delivery_unit[record] = unit;
      if (measure_latency && info.port >= 0) begin
        latency = first_edge - hops(unit) - 2 - info.edge_number;
        latency_samples++;
        if (latency > worst_latency) worst_latency = latency;
        if (latency > LATENCY_BOUND)
          fail($sformatf("completion on port %0d at edge %0d reached the ring at edge %0d for unit %0d: %0d cycles",
                         info.port, info.edge_number, first_edge - hops(unit) - 2, unit, latency));
      end
      if (follow_up.exists(record)) begin
        queue_completion(unit, follow_up[record], edge_number + 1);
        follow_up.delete(record);
      end
    end else if (possible.exists(record)) begin
      possible.delete(record);
      delivered_total++;
      delivered_at[record] = edge_number;
      delivery_unit[record] = unit;
    end else if (lost.exists(record) && edge_number <= lost_until) begin
      lost.delete(record);
    end else if (waiting.exists(record)) begin
      fail($sformatf("task %h delivered to unit %0d before its count reached zero", record, unit));
    end else if (delivered_at.exists(record)) begin
      fail($sformatf("task %h delivered again to unit %0d, first delivered at edge %0d to unit %0d",
                     record, unit, delivered_at[record], delivery_unit[record]));
    end else begin
      fail($sformatf("unknown task %h delivered to unit %0d", record, unit));
    end
  endfunction

  // everything is sampled at the falling edge, where the inputs and outputs of the next edge are settled
  always @(negedge clk) begin
    int edge_number;
    edge_number = cycle + 1;
    if (monitor_on) begin

      // ports closed during a core reset and its sweep
      if (edge_number >= core_closed_from && edge_number <= core_closed_until) begin
        if (sub_ready) fail("sub_ready high while the core is in reset or sweeping");
        if (cpl_ready != '0) fail($sformatf("cpl_ready %b high while the core is in reset or sweeping", cpl_ready));
        if (edge_number >= core_closed_from + 1 && task_valid != '0)
          fail($sformatf("task_valid %b high while the core is in reset or sweeping", task_valid));
        if (aclk == 1'b0 && edge_number >= core_closed_from + 4 && (axi_awready || axi_wready || axi_arready))
          fail("AXI port ready while the core is in reset or sweeping");
      end
      if (edge_number == core_closed_until + 5 && core_release_edge > 0 && !(sub_ready && cpl_ready == '1))
        fail($sformatf("ports not ready 72 edges after rst_n rose: sub_ready %b cpl_ready %b", sub_ready, cpl_ready));
      if (aclk == 1'b0 && edge_number >= axi_closed_from && edge_number <= axi_closed_until) begin
        if (axi_awready || axi_wready || axi_arready) fail("AXI port ready during its own reset");
        if (edge_number >= axi_response_from && (axi_bvalid || axi_rvalid))
          fail("AXI response valid during its own reset");
      end

      // submission and completion handshakes
      if (sub_valid && sub_ready) begin
        sub_fire = 1'b1;
        sub_edge = edge_number;
        if (model_live != 0) model_submission(sub_data, edge_number);
        if (submit_queue.size() != 0 && submit_queue[0].data == sub_data) begin
          if (submit_queue[0].follow_port >= 0)
            queue_completion(submit_queue[0].follow_port, submit_queue[0].follow_word,
                             edge_number + SETTLE_CYCLES);
          void'(submit_queue.pop_front());
        end
      end
      for (int port = 0; port < UNITS; port++) begin
        if (cpl_valid[port] && cpl_ready[port]) begin
          cpl_fire[port] = 1'b1;
          cpl_edge[port] = edge_number;
          cpl_count[port]++;
          if (model_live != 0) model_completion(port, cpl_data[port], edge_number);
        end else if (cpl_valid[port] && port_stall_limit > 0 &&
                     edge_number - cpl_waiting_since[port] > port_stall_limit) begin
          fail($sformatf("completion port %0d has not accepted for %0d cycles", port, port_stall_limit));
          cpl_waiting_since[port] = edge_number;
        end
      end

      // task ports
      for (int unit = 0; unit < UNITS; unit++) begin
        if (task_valid[unit]) begin
          if (!presenting[unit]) begin
            presenting[unit] = 1'b1;
            present_edge[unit] = cycle;
          end else if (held[unit] && task_data[unit] != held_data[unit]) begin
            fail($sformatf("unit %0d task data changed from %h to %h while waiting for ready",
                           unit, held_data[unit], task_data[unit]));
          end
          if (task_ready[unit]) begin
            deliver(unit, task_data[unit], present_edge[unit], edge_number);
            presenting[unit] = 1'b0;
            held[unit] = 1'b0;
          end else begin
            held[unit] = 1'b1;
            held_data[unit] = task_data[unit];
          end
        end else begin
          if (held[unit] && !(edge_number >= core_reset_edge && edge_number <= core_closed_from + 2))
            fail($sformatf("unit %0d task_valid dropped before ready", unit));
          presenting[unit] = 1'b0;
          held[unit] = 1'b0;
        end
      end
    end
  end

  // AXI response rules, checked just before each aclk edge
  bit axi_held_b;
  bit axi_held_r;
  logic [1:0] axi_last_bresp;
  logic [31:0] axi_last_rdata;
  logic [1:0] axi_last_rresp;

  always @(negedge clk) begin
    if (axi_monitor_on && aclk == 1'b0) begin
      if (axi_held_b && (!axi_bvalid || axi_bresp != axi_last_bresp))
        fail("AXI write response changed before bready");
      if (axi_held_r && (!axi_rvalid || axi_rdata != axi_last_rdata || axi_rresp != axi_last_rresp))
        fail("AXI read response changed before rready");
      axi_held_b = axi_bvalid && !axi_bready;
      axi_held_r = axi_rvalid && !axi_rready;
      axi_last_bresp = axi_bresp;
      axi_last_rdata = axi_rdata;
      axi_last_rresp = axi_rresp;
    end else if (!axi_monitor_on) begin
      axi_held_b = 1'b0;
      axi_held_r = 1'b0;
    end
  end

  // AXI master
  task automatic aclk_drive();
    @(posedge aclk);
    #(period_ns / 4.0);
  endtask

  task automatic aclk_sample();
    @(negedge clk);
    if (aclk) @(negedge clk);
  endtask

  int axi_handshake_edge;
  int axi_response_edge;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input int address_delay = 0, input int data_delay = 0,
                           input int response_delay = 0);
    bit address_done;
    bit data_done;
    int count;
    address_done = 1'b0;
    data_done = 1'b0;
    count = 0;
    aclk_drive();
    while (!(address_done && data_done)) begin
      axi_awvalid = !address_done && count >= address_delay;
      axi_awaddr = address;
      axi_wvalid = !data_done && count >= data_delay;
      axi_wdata = data;
      axi_wstrb = strobe;
      axi_bready = 1'b0;
      aclk_sample();
      if (axi_bvalid) fail("AXI write response before the write was accepted");
      if (axi_awvalid && axi_awready) address_done = 1'b1;
      if (axi_wvalid && axi_wready) data_done = 1'b1;
      axi_handshake_edge = cycle + 1;
      aclk_drive();
      count++;
      if (count > 400) begin
        fail($sformatf("AXI write to %h not accepted", address));
        break;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_wdata = 32'(next_random());
    count = 0;
    forever begin
      axi_bready = count >= response_delay;
      aclk_sample();
      if (!axi_bvalid && cycle + 1 > axi_handshake_edge + 8)
        fail($sformatf("AXI write to %h: no response by the fourth aclk edge after the request", address));
      if (axi_bvalid && axi_bready) begin
        response = axi_bresp;
        axi_response_edge = cycle + 1;
        break;
      end
      aclk_drive();
      count++;
      if (count > 400) begin
        fail($sformatf("AXI write to %h got no response", address));
        response = 2'bxx;
        break;
      end
    end
    aclk_drive();
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int response_delay = 0);
    int count;
    count = 0;
    aclk_drive();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b0;
    forever begin
      aclk_sample();
      if (axi_rvalid) fail("AXI read response before the read was accepted");
      if (axi_arready) break;
      aclk_drive();
      count++;
      if (count > 400) begin
        fail($sformatf("AXI read of %h not accepted", address));
        break;
      end
    end
    axi_handshake_edge = cycle + 1;
    aclk_drive();
    axi_arvalid = 1'b0;
    axi_araddr = 12'(next_random());
    count = 0;
    forever begin
      axi_rready = count >= response_delay;
      aclk_sample();
      if (!axi_rvalid && cycle + 1 > axi_handshake_edge + 8)
        fail($sformatf("AXI read of %h: no response by the fourth aclk edge after the request", address));
      if (axi_rvalid && axi_rready) begin
        data = axi_rdata;
        response = axi_rresp;
        axi_response_edge = cycle + 1;
        break;
      end
      aclk_drive();
      count++;
      if (count > 400) begin
        fail($sformatf("AXI read of %h got no response", address));
        data = 'x;
        response = 2'bxx;
        break;
      end
    end
    aclk_drive();
    axi_rready = 1'b0;
  endtask

  // Write and read offered on the same edge. The slave serves one first, and a read taken
  // after the write's response must see the written value.
  task automatic axi_write_with_read(input logic [11:0] write_address, input logic [31:0] data,
                                     input logic [11:0] read_address, input logic [31:0] old_value);
    bit address_done;
    bit data_done;
    bit read_done;
    bit write_answered;
    bit read_answered;
    int write_response_edge;
    int read_request_edge;
    int write_request_edge;
    int read_response_edge;
    int count;
    logic [31:0] read_value;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    write_answered = 1'b0;
    read_answered = 1'b0;
    write_response_edge = 0;
    read_response_edge = 0;
    write_request_edge = 0;
    read_request_edge = 0;
    count = 0;
    aclk_drive();
    while (!(write_answered && read_answered)) begin
      axi_awvalid = !address_done;
      axi_awaddr = write_address;
      axi_wvalid = !data_done;
      axi_wdata = data;
      axi_wstrb = 4'hf;
      axi_arvalid = !read_done;
      axi_araddr = read_address;
      axi_bready = 1'b1;
      axi_rready = 1'b1;
      aclk_sample();
      if ((axi_awvalid && axi_awready || axi_wvalid && axi_wready) && write_request_edge == 0)
        write_request_edge = cycle + 1;
      if (axi_awvalid && axi_awready) address_done = 1'b1;
      if (axi_wvalid && axi_wready) data_done = 1'b1;
      if (axi_arvalid && axi_arready) begin
        read_done = 1'b1;
        read_request_edge = cycle + 1;
      end
      if (axi_bvalid) begin
        write_answered = 1'b1;
        write_response_edge = cycle + 1;
        if (axi_bresp != OKAY) fail("write offered with a read answered with an error");
      end
      if (axi_rvalid) begin
        read_answered = 1'b1;
        read_response_edge = cycle + 1;
        read_value = axi_rdata;
        if (axi_rresp != OKAY) fail("read offered with a write answered with an error");
      end
      aclk_drive();
      count++;
      if (count > 100) begin
        fail("write and read offered together did not both complete");
        break;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (!(read_request_edge > write_response_edge || write_request_edge > read_response_edge))
      fail($sformatf("read (edges %0d to %0d) and write (edges %0d to %0d) served at the same time",
                     read_request_edge, read_response_edge, write_request_edge, write_response_edge));
    if (read_request_edge > write_response_edge && read_address == write_address) begin
      if (read_value != data)
        fail($sformatf("read after the write's response returned %h, expected %h", read_value, data));
    end else if (read_value != old_value) begin
      fail($sformatf("read of %h returned %h, expected %h", read_address, read_value, old_value));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != OKAY) fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hf, response);
    if (response != OKAY) fail($sformatf("write of %h answered %b", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  function automatic string counter_name(int index);
    case (index)
      INJECTIONS: return "INJECTIONS";
      EJECTIONS: return "EJECTIONS";
      RETARGETS: return "RETARGETS";
      DECREMENTS: return "DECREMENTS";
      ERR_CONTEXT: return "ERR_CONTEXT";
      ERR_PRODUCER: return "ERR_PRODUCER";
      ERR_COUNTER: return "ERR_COUNTER";
      default: return "ERR_COMMAND";
    endcase
  endfunction

  task automatic read_counter(input int index, output logic [31:0] value);
    read_register(COUNTER_BASE + 12'(4 * index), value);
  endtask

  // every counter against the model, with RETARGETS judged only as zero or not
  task automatic check_counters(input string when, input int retarget_rule);
    logic [31:0] value;
    for (int index = 0; index < 8; index++) begin
      read_counter(index, value);
      if (index == RETARGETS) begin
        if (retarget_rule == RETARGETS_NONE && value != 0)
          fail($sformatf("%s: RETARGETS reads %0d, expected 0 because no eject queue filled", when, value));
        if (retarget_rule == RETARGETS_SOME && value == 0)
          fail($sformatf("%s: RETARGETS reads 0 although tasks missed a full unit", when));
      end else begin
        if (index == INJECTIONS || index == EJECTIONS) expected[index] = delivered_total;
        if (value != 32'(expected[index]))
          fail($sformatf("%s: %s reads %0d, expected %0d", when, counter_name(index), value, expected[index]));
      end
    end
  endtask

  // waiting
  task automatic wait_submissions();
    int start;
    start = cycle;
    while (submit_queue.size() != 0 || sub_valid) begin
      step();
      if (cycle - start > 6000) begin
        fail($sformatf("submission port stopped with %0d commands queued", submit_queue.size()));
        break;
      end
    end
    steps(SETTLE_CYCLES);
  endtask

  function automatic bit completions_idle();
    if (cpl_valid != '0) return 1'b0;
    for (int port = 0; port < UNITS; port++)
      if (completion_queue[port].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_drained(input int limit, input string when);
    int start;
    start = cycle;
    while (released.size() != 0 || submit_queue.size() != 0 || sub_valid || !completions_idle()) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d ready tasks not delivered within %0d cycles", when, released.size(), limit));
        foreach (released[record]) begin
          fail($sformatf("missing task %h of bank %0d slot %0d, released at edge %0d",
                         record, released[record].bank, released[record].slot, released[record].edge_number));
          break;
        end
        break;
      end
    end
    steps(8);
  endtask

  task automatic wait_core_ready(input int release_edge);
    while (!(sub_ready && cpl_ready == '1)) begin
      step();
      if (cycle > release_edge + SWEEP_CYCLES + 200) begin
        fail("core ports not ready after reset and sweep");
        break;
      end
    end
  endtask

  // resets
  // r and q are the edges at which rst_n is first sampled low and then high. The core's ports
  // must be closed from r + 3 to q + 67 and open again at q + 72.
  task automatic core_reset(input int low_cycles);
    step();
    rst_n = 1'b0;
    core_reset_edge = cycle + 1;
    core_closed_from = core_reset_edge + 3;
    core_closed_until = 1 << 30;
    model_live = 0;
    drivers_on = 1'b0;
    flush_stimulus();
    lost_until = core_reset_edge + 3;
    clear_model();
    steps(low_cycles);
    rst_n = 1'b1;
    core_release_edge = cycle + 1;
    core_closed_until = core_release_edge + 67;
    model_live = 1;
    drivers_on = 1'b1;
  endtask

  // a and b are the aclk edges at which aresetn is first sampled low and then high. The AXI
  // ready outputs are low from a + 2 to b + 3 aclk edges, and the responses from a + 4.
  task automatic axi_reset(input int low_aclk_cycles);
    aclk_drive();
    aresetn = 1'b0;
    axi_reset_edge = cycle + 2;
    axi_closed_from = axi_reset_edge + 4;
    axi_response_from = axi_reset_edge + 8;
    axi_closed_until = 1 << 30;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    repeat (low_aclk_cycles) aclk_drive();
    aresetn = 1'b1;
    axi_release_edge = cycle + 2;
    axi_closed_until = axi_release_edge + 6;
  endtask

  task automatic start_bench();
    failures = 0;
    verdict_given = 1'b0;
    random_state = 32'h2545f491;
    record_serial = 0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    task_ready = '1;
    cpl_valid = '0;
    sub_valid = 1'b0;
    sub_data = '0;
    for (int port = 0; port < UNITS; port++) begin
      cpl_data[port] = '0;
      cpl_edge[port] = 0;
      cpl_count[port] = 0;
      cpl_waiting_since[port] = 0;
      ready_percent[port] = 100;
      presenting[port] = 1'b0;
      held[port] = 1'b0;
      present_edge[port] = 0;
      delivered_unit[port] = 0;
    end
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    cpl_fire = '0;
    sub_fire = 1'b0;
    sub_edge = 0;
    valid_percent = 100;
    port_stall_limit = 0;
    measure_latency = 1'b0;
    worst_latency = 0;
    latency_samples = 0;
    worst_wait = 0;
    untargeted_percent = 0;
    ready_task_count = 0;
    ready_task_bank = -1;
    monitor_on = 1'b0;
    axi_monitor_on = 1'b0;
    axi_held_b = 1'b0;
    axi_held_r = 1'b0;
    core_reset_edge = 0;
    core_release_edge = 0;
    core_closed_from = 10;
    core_closed_until = 1 << 30;
    axi_reset_edge = 0;
    axi_closed_from = 10;
    axi_response_from = 10;
    axi_closed_until = 1 << 30;
    lost_until = 0;
    allow_overwrite = 1'b0;
    model_live = 1;
    clear_model();
    lost.delete();

    // both resets from power-up; outputs are judged only once reset has acted
    repeat (4) @(posedge clk);
    monitor_on = 1'b1;
    repeat (12) @(posedge clk);
    #(period_ns / 4.0);
    aresetn = 1'b1;
    rst_n = 1'b1;
    core_release_edge = cycle + 1;
    axi_release_edge = cycle + 1 + (aclk ? 1 : 0);
    axi_closed_until = axi_release_edge + 6;
    core_closed_until = core_release_edge + 67;
    drivers_on = 1'b1;
    steps(1);
    axi_monitor_on = 1'b1;
    wait_core_ready(core_release_edge);
  endtask

  task automatic finish_bench(input int retarget_rule, input int limit = 3000);
    wait_drained(limit, "end of test");
    check_counters("end of test", retarget_rule);
    if (failures != 0) begin
      $display("BENCH FAIL test=%s: %0d failures", test_name, failures);
      $error("testbench failure");
    end
    $display("BENCH PASS");
    verdict_given = 1'b1;
    $finish;
  endtask

  function automatic void claim_slot(int bank, int slot);
    foreach (free_slots[bank][position])
      if (free_slots[bank][position] == slot) begin
        free_slots[bank].delete(position);
        return;
      end
  endfunction

  function automatic void claim_context(int bank, int index);
    foreach (free_contexts[bank][position])
      if (free_contexts[bank][position] == index) begin
        free_contexts[bank].delete(position);
        return;
      end
  endfunction

  // table preloads
  typedef struct {
    int bank;
    int index;
    int producer;
  } context_t;

  context_t preloaded [$];
  int untargeted_percent;

  function automatic int pick_unit(int arc, int index);
    if (random_below(100) < untargeted_percent) return -1;
    return arc_unit(arc, index);
  endfunction

  // Two consumers per context, one in each arc, every task at count 1. Half the pairs share a counter word.
  function automatic void preload_pairs(int bank, int pairs, int arc_of_first, int arc_of_second);
    int slot_first;
    int slot_second;
    int producer;
    int half;
    logic [63:0] record;
    half = pairs / 2;
    for (int pair = 0; pair < pairs; pair++) begin
      if (pair < half) begin
        slot_first = 2 * pair;
        slot_second = 2 * pair + 1;
      end else begin
        slot_first = 2 * half + (pair - half);
        slot_second = 2 * pairs - 1 - (pair - half);
      end
      claim_slot(bank, slot_first);
      claim_slot(bank, slot_second);
      record = make_record(bank, slot_first, pick_unit(arc_of_first, pair + bank), random_below(4));
      queue_task(bank, slot_first, record, 1);
      record = make_record(bank, slot_second, pick_unit(arc_of_second, 3 * pair + bank), random_below(4));
      queue_task(bank, slot_second, record, 1);
    end
    for (int pair = 0; pair < pairs; pair++) begin
      if (pair < half) begin
        slot_first = 2 * pair;
        slot_second = 2 * pair + 1;
      end else begin
        slot_first = 2 * half + (pair - half);
        slot_second = 2 * pairs - 1 - (pair - half);
      end
      producer = random_below(1024);
      if (pair % 3 == 1)
        queue_context(bank, pair, context_word(producer, slot_second, slot_first, 0, 0, 2));
      else
        queue_context(bank, pair, context_word(producer, slot_first, slot_second, 0, 0, 2));
      preloaded.push_back('{bank, pair, producer});
    end
  endfunction

  // every port takes a share of both banks' completions
  // The list holds bank 0's contexts ahead of bank 1's. Each port takes them in turns from
  // the two halves, so both banks have completions waiting from the first cycle on.
  function automatic void spread_completions();
    int port;
    int half;
    int index;
    half = preloaded.size() / 2;
    for (int position = 0; position < preloaded.size(); position++) begin
      index = (position % 2 == 0) ? position / 2 : half + position / 2;
      port = (preloaded[index].index + 5 * preloaded[index].bank) % UNITS;
      queue_completion(port, completion_word(preloaded[index].bank, preloaded[index].index,
                                             preloaded[index].producer));
    end
    preloaded.delete();
  endfunction

  // Rate from two reads of one counter. Both reads start from an idle port, so their capture
  // delay is the same and cancels.
  task automatic counter_rate(input int index, input int window, output real rate,
                              output int first_edge, output logic [31:0] first_value);
    logic [31:0] second_value;
    int second_edge;
    read_counter(index, first_value);
    first_edge = axi_handshake_edge;
    while (cycle + 4 < first_edge + window) step();
    read_counter(index, second_value);
    second_edge = axi_handshake_edge;
    rate = real'(second_value - first_value) / real'(second_edge - first_edge);
  endtask

  task automatic measure_two_rates(input int window, output real injection_rate, output real decrement_rate);
    logic [31:0] decrements_first;
    logic [31:0] decrements_second;
    logic [31:0] injections_first;
    logic [31:0] injections_second;
    int decrements_edge;
    int injections_edge;
    read_counter(DECREMENTS, decrements_first);
    decrements_edge = axi_handshake_edge;
    read_counter(INJECTIONS, injections_first);
    injections_edge = axi_handshake_edge;
    while (cycle + 4 < decrements_edge + window) step();
    read_counter(DECREMENTS, decrements_second);
    decrement_rate = real'(decrements_second - decrements_first) / real'(axi_handshake_edge - decrements_edge);
    read_counter(INJECTIONS, injections_second);
    injection_rate = real'(injections_second - injections_first) / real'(axi_handshake_edge - injections_edge);
  endtask

  task automatic wait_first_completion();
    int start;
    start = cycle;
    while (cpl_count.sum() == 0) begin
      step();
      if (cycle - start > 1000) begin
        fail("no completion accepted");
        break;
      end
    end
  endtask

  // preloaded tables drained by the units at full rate
  task automatic test_workload();
    real injection_rate;
    real decrement_rate;
    watchdog_cycles = 8000;
    preload_pairs(0, 256, 0, 1);
    preload_pairs(1, 256, 1, 0);
    wait_submissions();
    spread_completions();
    wait_first_completion();
    steps(30);
    measure_two_rates(400, injection_rate, decrement_rate);
    $display("FIGURE injections_per_cycle %0.3f", injection_rate);
    $display("FIGURE decrements_per_cycle %0.3f", decrement_rate);
    finish_bench(RETARGETS_NONE);
  endtask

  // one completion at a time, four targeted consumers each
  task automatic test_latency();
    int index;
    int producer;
    int slots [4];
    int units [4];
    logic [63:0] word;
    int start;
    int delivered_before;
    watchdog_cycles = 6000;
    for (int port = 0; port < UNITS; port++) begin
      for (int bank = 0; bank < 2; bank++) begin
        index = 2 * port + bank;
        producer = random_below(1024);
        for (int consumer = 0; consumer < 4; consumer++) begin
          slots[consumer] = 8 * port + 2 * consumer + bank;
          units[consumer] = (port + 1 + 5 * consumer + 3 * bank) % UNITS;
          queue_task(bank, slots[consumer], make_record(bank, slots[consumer], units[consumer], consumer), 1);
        end
        word = context_word(producer, slots[0], slots[1], slots[2], slots[3], 4);
        queue_context(bank, index, word);
        preloaded.push_back('{bank, index, producer});
      end
    end
    wait_submissions();
    measure_latency = 1'b1;
    foreach (preloaded[entry]) begin
      delivered_before = delivered_total;
      queue_completion(preloaded[entry].index / 2,
                       completion_word(preloaded[entry].bank, preloaded[entry].index, preloaded[entry].producer));
      start = cycle;
      while (delivered_total < delivered_before + 4) begin
        step();
        if (cycle - start > 200) begin
          fail($sformatf("consumers of context %0d in bank %0d not delivered", preloaded[entry].index,
                         preloaded[entry].bank));
          break;
        end
      end
      steps(4);
    end
    preloaded.delete();
    measure_latency = 1'b0;
    if (latency_samples != 128) fail($sformatf("%0d latency samples, expected 128", latency_samples));
    $display("FIGURE completion_to_ring_cycles %0d", worst_latency);
    finish_bench(RETARGETS_NONE);
  endtask

  // keep a bank busy with completions of contexts that have no consumers
  function automatic void busy_bank(int bank, int first_index, int count);
    int producer;
    for (int index = first_index; index < first_index + count; index++) begin
      producer = random_below(1024);
      queue_context(bank, index, context_word(producer, 0, 0, 0, 0, 0));
      preloaded.push_back('{bank, index, producer});
    end
  endfunction

  function automatic void release_busy_load(int first_port, int ports);
    int port;
    port = 0;
    foreach (preloaded[entry]) begin
      queue_completion(first_port + port, completion_word(preloaded[entry].bank, preloaded[entry].index,
                                                          preloaded[entry].producer));
      port = (port + 1) % ports;
    end
    preloaded.delete();
  endfunction

  // wait for the next cycle whose edge is given, at the drive point before it
  task automatic step_until(input int edge_number);
    while (cycle + 1 < edge_number) step();
  endtask

  // one more decrement of a slot through a fresh context
  task automatic decrement_once(input int bank, input int slot, input int index, input int port);
    int producer;
    producer = random_below(1024);
    queue_context(bank, index, context_word(producer, slot, 0, 0, 0, 1));
    wait_submissions();
    queue_completion(port, completion_word(bank, index, producer));
    wait_drained(300, "decrement of a raced slot");
    steps(20);
  endtask

  int command_first_races;
  int completion_first_races;

  // A task command overwrites a waiting task in its slot, and the producer's completion is
  // taken a few edges later. Their issue order is free, and the outcome must match one of them.
  task automatic order_race(input int bank, input int distance, input bit loaded, input int stale_count);
    int slot;
    int index;
    int producer;
    int port;
    int task_edge;
    int new_count;
    logic [63:0] stale;
    logic [63:0] record;
    bit command_first;
    slot = 100 + 16 * distance + 4 * loaded + stale_count;
    index = 10 + 8 * distance + 2 * loaded + stale_count;
    producer = random_below(1024);
    new_count = 3 - stale_count;
    port = (3 * bank + distance) % 8;

    stale = make_record(bank, slot, random_below(UNITS), 0);
    queue_task(bank, slot, stale, stale_count);
    queue_context(bank, index, context_word(producer, slot, 0, 0, 0, 1));
    if (loaded) busy_bank(bank, 100, 60);
    wait_submissions();
    if (loaded) release_busy_load(8, 8);
    steps(3);

    // command at edge task_edge, completion at task_edge + distance
    record = make_record(bank, slot, random_below(UNITS), random_below(4));
    task_edge = cycle + 2;
    allow_overwrite = 1'b1;
    if (stale_count == 1) possible[stale] = 1;
    queue_command(task_command(bank, slot, record, new_count), task_edge);
    queue_completion(port, completion_word(bank, index, producer), task_edge + distance);
    step_until(task_edge + distance + 1);
    allow_overwrite = 1'b0;
    if (sub_edge != task_edge || cpl_edge[port] != task_edge + distance)
      fail($sformatf("order case not placed: command at edge %0d, completion at edge %0d, wanted %0d and %0d",
                     sub_edge, cpl_edge[port], task_edge, task_edge + distance));
    while (!completions_idle()) step();
    steps(SETTLE_CYCLES);

    // With a stale count of 1 a completion issued first releases the stale task, and with 2 it
    // only lowers the count. Either way the new task keeps its own count, and the stale record
    // never runs when the command came first.
    if (stale_count == 1) begin
      command_first = !delivered_at.exists(stale);
      possible.delete(stale);
      if (!command_first) model_count[bank][slot] = new_count;
    end else begin
      command_first = delivered_at.exists(record);
      if (!command_first) begin
        released.delete(record);
        waiting[record] = 1;
        model_count[bank][slot] = new_count;
      end
    end
    if (command_first) command_first_races++;
    else completion_first_races++;

    // the new task runs after exactly its own count of decrements
    while (model_count[bank][slot] > 0) begin
      if (delivered_at.exists(record))
        fail($sformatf("bank %0d: task run with %0d decrements still owed after a race at distance %0d",
                       bank, model_count[bank][slot], distance));
      decrement_once(bank, slot, 200 + distance, port);
    end
    if (!delivered_at.exists(record))
      fail($sformatf("bank %0d: task not run after its last decrement (race at distance %0d%s)", bank, distance,
                     loaded ? ", under completion load" : ""));
  endtask

  // Consumer, context and producer in this order: the producer's completion follows from its
  // command, so it must find the context and the count.
  task automatic order_chain(input int consumer_bank, input int producer_bank, input int round);
    int slot;
    int index;
    int producer_slot;
    int producer;
    logic [63:0] record;
    logic [63:0] producer_record;
    slot = 300 + 4 * round + 2 * consumer_bank + producer_bank;
    index = 40 + 4 * round + 2 * consumer_bank + producer_bank;
    producer_slot = 400 + 4 * round + 2 * consumer_bank + producer_bank;
    producer = 512 * producer_bank + producer_slot;
    busy_bank(consumer_bank, 120, 100);
    wait_submissions();
    release_busy_load(8, 8);
    steps(2 + round);
    record = make_record(consumer_bank, slot, random_below(UNITS), 0);
    queue_task(consumer_bank, slot, record, 1);
    queue_context(consumer_bank, index, context_word(producer, slot, 0, 0, 0, 1));
    producer_record = make_record(producer_bank, producer_slot, random_below(8), 0);
    follow_up[producer_record] = completion_word(consumer_bank, index, producer);
    queue_task(producer_bank, producer_slot, producer_record, 0);
    wait_drained(1500, $sformatf("producer in bank %0d, consumer in bank %0d", producer_bank, consumer_bank));
    if (!delivered_at.exists(record))
      fail($sformatf("consumer in bank %0d not run after its producer in bank %0d completed", consumer_bank,
                     producer_bank));
  endtask

  task automatic test_order();
    watchdog_cycles = 12000;
    command_first_races = 0;
    completion_first_races = 0;
    for (int bank = 0; bank < 2; bank++)
      for (int distance = 1; distance <= 3; distance++)
        for (int loaded = 0; loaded < 2; loaded++)
          for (int stale_count = 1; stale_count <= 2; stale_count++)
            order_race(bank, distance, loaded, stale_count);
    $display("order: %0d races issued the command first, %0d the completion first", command_first_races,
             completion_first_races);
    check_counters("after the races", RETARGETS_NONE);
    for (int round = 0; round < 2; round++)
      for (int consumer_bank = 0; consumer_bank < 2; consumer_bank++)
        for (int producer_bank = 0; producer_bank < 2; producer_bank++)
          order_chain(consumer_bank, producer_bank, round);
    finish_bench(RETARGETS_NONE);
  endtask

  // every bank-0 task for arc 1 and every bank-1 task for arc 0
  task automatic test_targeted();
    real injection_rate;
    real decrement_rate;
    watchdog_cycles = 8000;
    preload_pairs(0, 192, 1, 1);
    preload_pairs(1, 192, 0, 0);
    wait_submissions();
    spread_completions();
    wait_first_completion();
    steps(30);
    measure_two_rates(300, injection_rate, decrement_rate);
    $display("FIGURE targeted_injections_per_cycle %0.3f", injection_rate);
    if (injection_rate < 1.9)
      fail($sformatf("targeted traffic across the arcs injects %0.3f per cycle, expected 2", injection_rate));
    wait_drained(2000, "crossed targets");
    check_counters("after crossed targets", RETARGETS_NONE);

    // then both banks to both arcs, in random order
    for (int bank = 0; bank < 2; bank++) begin
      for (int slot = 384; slot < 512; slot++)
        queue_task(bank, slot, make_record(bank, slot, random_below(UNITS), random_below(4)), 0);
    end
    finish_bench(RETARGETS_NONE);
  endtask

  task automatic wait_ejections(input longint target, input int limit, input string when);
    logic [31:0] value;
    int start;
    start = cycle;
    forever begin
      read_counter(EJECTIONS, value);
      if (value >= 32'(target)) break;
      if (cycle - start > limit) begin
        fail($sformatf("%s: EJECTIONS stays at %0d, expected %0d", when, value, target));
        break;
      end
      steps(20);
    end
  endtask

  // poll the snapshot registers until they show the given values
  task automatic wait_snapshot(input logic [31:0] values [4], input int limit, input string when);
    logic [31:0] data [4];
    int start;
    bit same;
    start = cycle;
    forever begin
      same = 1'b1;
      for (int index = 0; index < 4; index++) begin
        read_register(OCCUPANCY0 + 12'(4 * index), data[index]);
        if (data[index] != values[index]) same = 1'b0;
      end
      if (same) break;
      if (cycle - start > limit) begin
        fail($sformatf("%s: snapshot reads %h %h %h %h, expected %h %h %h %h", when, data[0], data[1], data[2],
                       data[3], values[0], values[1], values[2], values[3]));
        break;
      end
      steps(16);
    end
  endtask

  // Snapshots fall every 1,024 cycles from the first cycle after the core leaves reset (q + 3).
  // This waits until one has been taken at least 40 cycles from now, for a snapshot that
  // the registers cannot tell from the one before.
  task automatic wait_past_snapshot();
    int boundary;
    boundary = core_release_edge + 3;
    while (boundary < cycle + 40) boundary += 1024;
    while (cycle < boundary + 40) step();
  endtask

  int watched [logic [63:0]];

  function automatic int count_tagged_at(int unit);
    int count;
    count = 0;
    foreach (watched[record])
      if (delivery_unit.exists(record) && delivery_unit[record] == unit) count++;
    return count;
  endfunction

  function automatic int count_tagged_in_arc(int arc);
    int count;
    count = 0;
    foreach (watched[record])
      if (delivery_unit.exists(record) && arc_of(delivery_unit[record]) == arc) count++;
    return count;
  endfunction

  function automatic int count_tagged_delivered();
    int count;
    count = 0;
    foreach (watched[record])
      if (delivered_at.exists(record)) count++;
    return count;
  endfunction

  task automatic wait_tagged(input int limit, input string when);
    int start;
    start = cycle;
    while (count_tagged_delivered() < watched.size()) begin
      steps(4);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d of %0d tasks delivered within %0d cycles", when, count_tagged_delivered(),
                       watched.size(), limit));
        foreach (watched[record])
          if (!delivered_at.exists(record))
            $display("  missing %h (%s, unit field %0d, %s)", record, record[63] ? "targeted" : "untargeted",
                     record[62:59], released.exists(record) ? "ready" : "not ready");
        break;
      end
    end
  endtask

  int ready_task_count;
  int ready_task_bank;

  // Runs of eight per bank, because a command for the other bank waits until the earlier ones have issued.
  function automatic void queue_ready_task(int unit, int cost, bit tag);
    int bank;
    int slot;
    logic [63:0] record;
    bank = ready_task_bank >= 0 ? ready_task_bank : (ready_task_count / 8) % 2;
    ready_task_count++;
    if (free_slots[bank].size() == 0) bank = 1 - bank;
    slot = free_slots[bank].pop_front();
    record = make_record(bank, slot, unit, cost);
    queue_task(bank, slot, record, 0);
    if (tag) watched[record] = 1;
  endfunction

  // units held at the threshold in the last steering case
  function automatic bit without_allowance(int unit);
    return arc_of(unit) == 0 ? unit[0] : unit[1:0] != 2'd3;
  endfunction

  // a full arc, a light unit at the snapshot, and a unit that fills after it
  task automatic test_steering();
    logic [31:0] snapshot [4];
    int arc0_count;
    int light_count;
    int bound;
    int start;
    int taken;
    int latest;
    int on_time;
    watchdog_cycles = 12000;

    // arc 0 full of targeted work while arc 1 has its own
    for (int unit = 0; unit < UNITS; unit++) ready_percent[unit] = arc_of(unit) == 0 ? 0 : 100;
    for (int count = 0; count < UNIT_CAPACITY; count++)
      for (int index = 0; index < 8; index++) queue_ready_task(arc_unit(0, index), 0, 1'b0);
    wait_submissions();
    wait_ejections(8 * UNIT_CAPACITY, 1500, "filling arc 0");
    snapshot = '{32'h0, 32'h40404040, 32'h0, 32'h40404040};
    wait_snapshot(snapshot, 1300, "arc 0 full");
    for (int count = 0; count < 24; count++) queue_ready_task(arc_unit(0, count), 0, 1'b0);
    watched.delete();
    // An untargeted task may still be placed in the blocked arc while arc 1's queue is full,
    // so only the targeted ones must arrive while arc 0 is held.
    for (int count = 0; count < 60; count++) begin
      queue_ready_task(arc_unit(1, count), random_below(4), 1'b1);
      queue_ready_task(-1, random_below(4), 1'b0);
    end
    wait_tagged(700, "arc 1 while arc 0 is full");
    ready_percent = '{default: 100};
    wait_drained(2000, "arc 0 released");

    // one light unit at the snapshot: the others hold eight entries each
    write_register(THRESHOLD, 32'd8);
    ready_percent = '{default: 0};
    for (int count = 0; count < 10; count++)
      for (int unit = 0; unit < UNITS; unit++)
        if (unit != 4) queue_ready_task(unit, 0, 1'b0);
    wait_submissions();
    snapshot = '{32'h08080808, 32'h08080800, 32'h08080808, 32'h08080808};
    wait_snapshot(snapshot, 1300, "one light unit");
    watched.delete();
    for (int count = 0; count < 64; count++) queue_ready_task(-1, 0, 1'b1);
    wait_submissions();
    ready_percent = '{default: 100};
    wait_drained(2000, "light unit");
    arc0_count = count_tagged_in_arc(0);
    light_count = count_tagged_at(4);
    bound = 8 + (arc0_count - 8 + 7) / 8 + 2;
    $display("steering: %0d of 64 untargeted tasks in arc 0, %0d at the light unit", arc0_count, light_count);
    if (light_count < 8) fail($sformatf("light unit received %0d untargeted tasks, allowance was 8", light_count));
    if (light_count > bound)
      fail($sformatf("light unit received %0d untargeted tasks, more than its allowance of 8 and its share (%0d)",
                     light_count, bound));

    // the light unit fills after the snapshot: flits that miss it must go elsewhere
    snapshot = '{32'h0, 32'h0, 32'h0, 32'h0};
    wait_snapshot(snapshot, 1300, "empty before the stale sample");
    ready_percent[4] = 0;
    for (int count = 0; count < UNIT_CAPACITY; count++) queue_ready_task(4, 0, 1'b0);
    wait_submissions();
    watched.delete();
    for (int count = 0; count < 128; count++) queue_ready_task(-1, random_below(4), 1'b1);
    wait_tagged(900, "untargeted tasks with a stale sample");
    if (count_tagged_at(4) != 0) fail("untargeted task delivered at the full unit");
    ready_percent[4] = 100;
    wait_drained(1500, "stale sample");

    // Every unit empty at the snapshot has an allowance of 8, so exactly that many untargeted
    // tasks spend it all. Eight tasks leave six in each eject queue and an allowance of 2,
    // which one cost-1 task per unit then spends. One bank takes them all, because two
    // assignments in one cycle may both spend a unit's last allowance.
    ready_task_bank = 0;
    ready_percent = '{default: 0};
    wait_past_snapshot();
    watched.delete();
    for (int count = 0; count < 8 * UNITS; count++) queue_ready_task(-1, 0, 1'b1);
    wait_submissions();
    snapshot = '{32'h06060606, 32'h06060606, 32'h06060606, 32'h06060606};
    wait_snapshot(snapshot, 1300, "eight untargeted tasks per unit");
    for (int count = 0; count < UNITS; count++) queue_ready_task(-1, 1, 1'b1);
    wait_submissions();
    ready_percent = '{default: 100};
    wait_drained(800, "allowance count");
    for (int unit = 0; unit < UNITS; unit++)
      if (count_tagged_at(unit) != 9)
        fail($sformatf("unit %0d received %0d untargeted tasks, its allowances allow exactly 9", unit,
                       count_tagged_at(unit)));

    // Only six units have allowance at the snapshot: every other unit of arc 0, and units 3 and
    // 11 of arc 1. The other ten hold 12 tasks each in their eject queues, at the threshold, and
    // both banks then assign the 72 allowances. The units without allowance must get none of
    // these tasks, from this snapshot or from the next one if some are still waiting. Every task
    // must also reach its unit within 300 cycles of being queued, so none may wait for the next
    // snapshot.
    write_register(THRESHOLD, 32'd12);
    ready_task_bank = -1;
    for (int unit = 0; unit < UNITS; unit++) ready_percent[unit] = without_allowance(unit) ? 0 : 100;
    for (int count = 0; count < 14; count++)
      for (int unit = 0; unit < UNITS; unit++)
        if (without_allowance(unit)) queue_ready_task(unit, 0, 1'b0);
    wait_submissions();
    snapshot = '{32'h000c0c0c, 32'h0c000c00, 32'h000c0c0c, 32'h0c000c00};
    wait_snapshot(snapshot, 1300, "six units with allowance");
    watched.delete();
    for (int count = 0; count < 72; count++) queue_ready_task(-1, 0, 1'b1);
    start = cycle;
    while (count_tagged_delivered() < watched.size() && cycle - start < 2200) steps(4);

    // delivery time of the batch
    bound = 300;
    latest = 0;
    on_time = 0;
    foreach (watched[record]) begin
      taken = delivered_at.exists(record) ? delivered_at[record] - start : cycle - start;
      if (taken > latest) latest = taken;
      if (taken <= bound) on_time++;
    end
    $display("steering: %0d of %0d untargeted tasks delivered, the last %0d cycles after queueing",
             count_tagged_delivered(), watched.size(), latest);
    if (on_time < watched.size())
      fail($sformatf("untargeted tasks took %0d cycles to reach their units, %0d of %0d delivered, %0d within %0d",
                     latest, count_tagged_delivered(), watched.size(), on_time, bound));

    ready_percent = '{default: 100};
    wait_drained(800, "six units with allowance");
    for (int unit = 0; unit < UNITS; unit++)
      if (without_allowance(unit) && count_tagged_at(unit) != 0)
        fail($sformatf("unit %0d had no allowance and received %0d untargeted tasks", unit, count_tagged_at(unit)));
    finish_bench(RETARGETS_SOME);
  endtask

  localparam int COMMAND_BOUND = 2 * 8 * 6 + 40;

  // every port alternates between the banks at full rate
  task automatic test_credits();
    int producer [2][CONTEXTS];
    int slot;
    int index;
    watchdog_cycles = 8000;
    port_stall_limit = 120;
    for (int bank = 0; bank < 2; bank++) begin
      for (index = 0; index < CONTEXTS; index++) begin
        producer[bank][index] = random_below(1024);
        if (index % 2 == 0) begin
          slot = index / 2 + 256 * bank;
          claim_slot(bank, slot);
          queue_task(bank, slot, make_record(bank, slot, random_below(UNITS), random_below(4)), 1);
          queue_context(bank, index, context_word(producer[bank][index], slot, 0, 0, 0, 1));
        end else begin
          queue_context(bank, index, context_word(producer[bank][index], 0, 0, 0, 0, 0));
        end
      end
    end
    wait_submissions();

    // sixteen contexts of each bank per port, then eight repeats that find their context consumed
    for (int port = 0; port < UNITS; port++) begin
      for (int round = 0; round < 16; round++) begin
        index = 16 * round + port;
        queue_completion(port, completion_word(0, index, producer[0][index]));
        queue_completion(port, completion_word(1, index, producer[1][index]));
      end
      for (int round = 0; round < 4; round++) begin
        index = 16 * round + port;
        queue_completion(port, completion_word(0, index, producer[0][index]));
        queue_completion(port, completion_word(1, index, producer[1][index]));
      end
    end

    // A command waits at most six cycles at the head of its bank's queue, and at most eight
    // are ahead of it, so ready tasks get through the backlog within the bound.
    steps(30);
    watched.delete();
    for (int count = 0; count < 32; count++) queue_ready_task(random_below(UNITS), 0, 1'b1);
    wait_drained(2000, "credits");
    foreach (watched[record])
      if (wait_of.exists(record) && wait_of[record] > COMMAND_BOUND)
        fail($sformatf("task submitted during the completion backlog took %0d cycles, bound %0d", wait_of[record],
                       COMMAND_BOUND));
    for (int port = 0; port < UNITS; port++)
      if (cpl_count[port] != 40) fail($sformatf("port %0d accepted %0d completions, expected 40", port, cpl_count[port]));
    finish_bench(RETARGETS_NONE);
  endtask

  // generated traffic: two consumers per context, the completion after its context has settled
  bit generator_on;

  task automatic generate_traffic();
    int bank;
    int slot_first;
    int slot_second;
    int index;
    int producer;
    int batch;
    command_t command;
    bank = 0;
    batch = 0;
    while (generator_on) begin
      if (submit_queue.size() < 6 && free_slots[bank].size() >= 2 && free_contexts[bank].size() >= 8) begin
        slot_first = free_slots[bank].pop_front();
        slot_second = free_slots[bank].pop_front();
        index = free_contexts[bank].pop_front();
        producer = random_below(1024);
        queue_task(bank, slot_first, make_record(bank, slot_first,
                                                 random_below(3) == 0 ? -1 : random_below(UNITS),
                                                 random_below(4)), 1);
        queue_task(bank, slot_second, make_record(bank, slot_second, random_below(UNITS), random_below(4)), 1);
        command = '{context_command(bank, index, context_word(producer, slot_first, slot_second, 0, 0, 2)), 0,
                    random_below(UNITS), completion_word(bank, index, producer)};
        submit_queue.push_back(command);
        batch++;
        if (batch == 4) begin
          batch = 0;
          bank = 1 - bank;
        end
      end
      step();
    end
  endtask

  // injection rate while the tables are refilled
  task automatic test_mixed();
    int first;
    int window_start;
    watchdog_cycles = 6000;
    generator_on = 1'b1;
    fork
      generate_traffic();
    join_none
    steps(200);
    window_start = cycle;
    first = delivered_total;
    steps(600);
    $display("FIGURE mixed_injections_per_cycle %0.3f", real'(delivered_total - first) / 600.0);
    generator_on = 1'b0;
    steps(2);
    finish_bench(RETARGETS_NONE);
  endtask


  // core reset alone in the middle of traffic
  int old_producer [UNITS];
  logic [63:0] fresh_record;

  // Offered from the cycle in which rst_n rises, so each is taken in the first cycle its port is ready.
  task automatic core_reset_with_first_transfers();
    int fresh_slot;
    core_reset(8);
    for (int port = 0; port < UNITS; port++) begin
      claim_context(port % 2, 200 + port);
      queue_completion(port, completion_word(port % 2, 200 + port, old_producer[port]));
    end
    claim_slot(0, 480);
    fresh_slot = free_slots[1].pop_front();
    fresh_record = make_record(1, fresh_slot, 9, 0);
    queue_task(1, fresh_slot, fresh_record, 0);
  endtask

  task automatic test_core_reset();
    int sweep_index;
    int sweep_producer;
    int first_ready;
    logic [31:0] value;
    logic [1:0] response;
    watchdog_cycles = 6000;
    write_register(THRESHOLD, 32'h21);

    // one context per port with a consumer at count 1, never completed before the reset
    for (int port = 0; port < UNITS; port++) begin
      old_producer[port] = random_below(1024);
      claim_context(port % 2, 200 + port);
      claim_slot(port % 2, 480 + port);
      queue_task(port % 2, 480 + port, make_record(port % 2, 480 + port, port, 0), 1);
      queue_context(port % 2, 200 + port, context_word(old_producer[port], 480 + port, 0, 0, 0, 1));
    end
    wait_submissions();

    generator_on = 1'b1;
    fork
      generate_traffic();
    join_none
    steps(300);
    generator_on = 1'b0;
    fork
      core_reset_with_first_transfers();
    join_none

    // an AXI read issued once the core is in reset waits for the core
    steps(8);
    axi_read(THRESHOLD, value, response);
    // The slave may raise its ready on the first aclk edge after core_ready rises at Q + 67,
    // so the earliest handshake is Q + 70 and a waiting read is taken by Q + 72.
    if (axi_handshake_edge < core_release_edge + 70 || axi_handshake_edge > core_release_edge + 72)
      fail($sformatf("AXI read taken at edge %0d, rst_n first sampled high at edge %0d", axi_handshake_edge,
                     core_release_edge));
    if (response != OKAY || value != 32'h21)
      fail($sformatf("THRESHOLD reads %h (response %b) after a core reset, expected 21", value, response));

    // the first transfers: sixteen stale contexts and one fresh task
    wait_drained(400, "first transfers after the core reset");
    first_ready = core_release_edge + 67;
    for (int port = 0; port < UNITS; port++)
      if (cpl_edge[port] <= first_ready || cpl_edge[port] > core_release_edge + 72)
        fail($sformatf("port %0d took its first completion at edge %0d, rst_n rose at edge %0d", port,
                       cpl_edge[port], core_release_edge));
    if (!delivered_at.exists(fresh_record)) fail("task submitted in the first ready cycle after the reset not run");
    if (expected[ERR_CONTEXT] != UNITS) fail("testbench: stale contexts not all counted");
    check_counters("after the first transfers", RETARGETS_NONE);

    // a count left at 1 before the reset reads zero after the sweep
    sweep_index = 230;
    sweep_producer = random_below(1024);
    claim_context(0, sweep_index);
    queue_context(0, sweep_index, context_word(sweep_producer, 480, 0, 0, 0, 1));
    wait_submissions();
    queue_completion(3, completion_word(0, sweep_index, sweep_producer));
    wait_drained(200, "swept counter");
    check_counters("after a decrement of a swept counter", RETARGETS_NONE);

    // traffic resumes
    generator_on = 1'b1;
    fork
      generate_traffic();
    join_none
    steps(300);
    generator_on = 1'b0;
    steps(2);
    finish_bench(RETARGETS_NONE);
  endtask

  // AXI register map, strobes, errors, and a reset of aresetn alone
  task automatic expect_write_response(input logic [11:0] address, input logic [31:0] data,
                                       input logic [3:0] strobe, input logic [1:0] wanted);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response != wanted)
      fail($sformatf("write of %h to %h with strobes %b answered %b, expected %b", data, address, strobe,
                     response, wanted));
  endtask

  task automatic expect_read_response(input logic [11:0] address, input logic [31:0] value,
                                      input logic [1:0] wanted);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != wanted || data != value)
      fail($sformatf("read of %h answered %h (%b), expected %h (%b)", address, data, response, value, wanted));
  endtask

  task automatic test_axi();
    logic [31:0] value;
    logic [1:0] response;
    int delivered_before;
    int deliveries_in_reset;
    watchdog_cycles = 8000;

    // reset values
    expect_register(CONTROL, CONTROL_RESET, "reset value");
    expect_register(THRESHOLD, THRESHOLD_RESET, "reset value");
    expect_register(STATUS, {STATUS_IDENTITY, 16'h0001}, "status");
    for (int index = 0; index < 4; index++)
      expect_register(OCCUPANCY0 + 12'(4 * index), 32'h0, "snapshot of empty queues");
    check_counters("after reset", RETARGETS_NONE);

    // the low two address bits are ignored
    expect_register(THRESHOLD + 12'h3, THRESHOLD_RESET, "address with low bits set");
    expect_write_response(CONTROL + 12'h2, 32'h1, 4'hf, OKAY);
    expect_register(CONTROL + 12'h1, 32'h1, "write with low address bits set");
    write_register(CONTROL, 32'h3);

    // plain writes, byte strobes and the implemented bits
    write_register(THRESHOLD, 32'h11);
    expect_register(THRESHOLD, 32'h11, "full write");
    expect_write_response(THRESHOLD, 32'hffff_ff55, 4'b0001, OKAY);
    expect_register(THRESHOLD, 32'h55, "low byte strobe");
    expect_write_response(THRESHOLD, 32'h0000_0022, 4'b1110, OKAY);
    expect_register(THRESHOLD, 32'h55, "upper byte strobes");
    expect_write_response(THRESHOLD, 32'h0000_0023, 4'b0000, OKAY);
    expect_register(THRESHOLD, 32'h55, "no strobe");
    expect_write_response(THRESHOLD, 32'hffff_ffff, 4'b1111, OKAY);
    expect_register(THRESHOLD, 32'h7f, "unimplemented bits");
    expect_write_response(CONTROL, 32'hffff_fffc, 4'b1110, OKAY);
    expect_register(CONTROL, 32'h3, "control upper strobes");
    expect_write_response(CONTROL, 32'hffff_fffe, 4'b0001, OKAY);
    expect_register(CONTROL, 32'h2, "control low strobe");
    write_register(CONTROL, 32'h3);

    // address and data in either order, responses held until ready
    axi_write(THRESHOLD, 32'h24, 4'hf, response, 0, 3, 2);
    if (response != OKAY) fail("write with late data not accepted");
    expect_register(THRESHOLD, 32'h24, "late data");
    axi_write(THRESHOLD, 32'h25, 4'hf, response, 4, 0, 3);
    if (response != OKAY) fail("write with late address not accepted");
    axi_read(THRESHOLD, value, response, 3);
    if (response != OKAY || value != 32'h25) fail($sformatf("held read response %h (%b), expected 25", value, response));

    // a read and a write offered together, in either order
    axi_write_with_read(THRESHOLD, 32'h26, THRESHOLD, 32'h25);
    axi_write_with_read(THRESHOLD, 32'h27, CONTROL, 32'h3);
    expect_register(THRESHOLD, 32'h27, "after write with read");
    write_register(THRESHOLD, 32'h25);

    // read-only and unmapped offsets
    expect_write_response(STATUS, 32'h0, 4'hf, SLVERR);
    expect_write_response(OCCUPANCY0, 32'h0101_0101, 4'hf, SLVERR);
    for (int index = 0; index < 8; index++)
      expect_write_response(COUNTER_BASE + 12'(4 * index), 32'h1234_5678, 4'hf, SLVERR);
    expect_write_response(12'h00c, 32'h1, 4'hf, SLVERR);
    expect_write_response(12'h040, 32'h1, 4'hf, SLVERR);
    expect_write_response(12'h100, 32'h1, 4'hf, SLVERR);
    expect_write_response(12'hffc, 32'h1, 4'hf, SLVERR);
    expect_read_response(12'h00c, 32'h0, SLVERR);
    expect_read_response(12'h040, 32'h0, SLVERR);
    expect_read_response(12'h804, 32'h0, SLVERR);
    expect_read_response(12'hffc, 32'h0, SLVERR);
    expect_register(CONTROL, 32'h3, "after refused writes");
    expect_register(THRESHOLD, 32'h25, "after refused writes");
    check_counters("after refused writes", RETARGETS_NONE);

    // counters follow the traffic
    for (int count = 0; count < 24; count++) queue_ready_task(random_below(UNITS), random_below(4), 1'b0);
    wait_drained(400, "ready tasks");
    preload_pairs(0, 8, 0, 1);
    preload_pairs(1, 8, 1, 0);
    wait_submissions();
    spread_completions();
    wait_drained(400, "counter traffic");
    check_counters("after traffic", RETARGETS_NONE);

    // each injector's enable bit
    for (int arc = 0; arc < 2; arc++) begin
      write_register(CONTROL, arc == 0 ? 32'h2 : 32'h1);
      watched.delete();
      for (int count = 0; count < 8; count++) begin
        queue_ready_task(arc_unit(arc, count), 0, 1'b1);
        queue_ready_task(arc_unit(1 - arc, count), 0, 1'b0);
      end
      wait_submissions();
      steps(100);
      if (count_tagged_delivered() != 0)
        fail($sformatf("%0d tasks for arc %0d delivered with its injector disabled", count_tagged_delivered(), arc));
      write_register(CONTROL, 32'h3);
      wait_tagged(200, "injector enabled again");
    end
    check_counters("after the enable bits", RETARGETS_NONE);

    // aresetn alone while the core drains completions with injector 1 disabled
    write_register(CONTROL, 32'h1);
    write_register(THRESHOLD, 32'h10);
    preload_pairs(0, 128, 0, 1);
    preload_pairs(1, 128, 1, 0);
    wait_submissions();
    spread_completions();
    wait_first_completion();
    steps(40);
    delivered_before = delivered_total;
    axi_monitor_on = 1'b0;
    axi_reset(6);
    deliveries_in_reset = delivered_total - delivered_before;
    axi_monitor_on = 1'b1;
    if (deliveries_in_reset == 0) fail("core stopped delivering during the AXI reset");

    // an access in the first aclk cycle after the reset ends
    axi_read(CONTROL, value, response);
    if (response != OKAY || value != CONTROL_RESET)
      fail($sformatf("first read after the AXI reset: CONTROL %h (%b), expected %h", value, response, CONTROL_RESET));
    expect_register(THRESHOLD, THRESHOLD_RESET, "after the AXI reset");
    wait_drained(2000, "injector 1 enabled by the AXI reset");
    finish_bench(RETARGETS_NONE);
  endtask

  // one injector blocked for 20 cycles under full decrement load
  localparam int BLOCK_CYCLES = 20;
  localparam int PENDING_BOUND = BLOCK_CYCLES + 2 * SLOTS + 40;

  // Four consumers of one completion, all for one unit, must arrive in consumer order while both
  // injectors drain their bank. The bank holds 11 ready tasks for each arc behind disabled
  // injectors, so the pending map is empty, both queues have room and every consumer takes the
  // direct path. Each trial offers the completion at another distance from the enabling write,
  // so that in some trial the consumers meet the first takes of both injectors.
  task automatic drain_order_trial(input int bank, input int delay);
    int word;
    int index;
    int producer;
    int port;
    int unit;
    int start;
    int slot;
    int slots [4];
    logic [63:0] consumers [4];
    word = 40 + delay;
    unit = 9;
    port = (3 + delay) % UNITS;
    producer = random_below(1024);
    index = free_contexts[bank].pop_front();
    write_register(CONTROL, 32'h0);

    // descending slots of one counter word, which a drain in slot order would reverse
    for (int consumer = 0; consumer < 4; consumer++) begin
      slots[consumer] = 8 * word + 6 - 2 * consumer;
      claim_slot(bank, slots[consumer]);
      consumers[consumer] = make_record(bank, slots[consumer], unit, 0);
      queue_task(bank, slots[consumer], consumers[consumer], 1);
    end
    queue_context(bank, index, context_word(producer, slots[0], slots[1], slots[2], slots[3], 4));
    for (int count = 0; count < 22; count++) begin
      slot = free_slots[bank].pop_front();
      queue_task(bank, slot, make_record(bank, slot, arc_unit(count % 2, count / 2), 0), 0);
    end
    wait_submissions();

    start = cycle;
    queue_completion(port, completion_word(bank, index, producer), start + delay);
    write_register(CONTROL, 32'h3);
    wait_drained(400, $sformatf("bank %0d drained with a completion %0d cycles after the enable", bank, delay));
    for (int consumer = 1; consumer < 4; consumer++)
      if (delivered_at.exists(consumers[consumer]) && delivered_at.exists(consumers[consumer - 1]) &&
          delivered_at[consumers[consumer]] <= delivered_at[consumers[consumer - 1]])
        fail($sformatf("bank %0d: consumer %0d reached unit %0d at edge %0d, before consumer %0d at edge %0d",
                       bank, consumer, unit, delivered_at[consumers[consumer]], consumer - 1,
                       delivered_at[consumers[consumer - 1]]));
  endtask

  // Both injectors are disabled while each bank takes 12 tasks for one arc, which fill that
  // arc's queue, and then five for the other arc, which arrive while it is full. Over the two
  // calls of a round each queue takes 17 entries, five more than its depth, so in twelve rounds
  // it fills with its newest entry at every place in turn.
  task automatic full_queue_round(input int full_arc);
    int slot;
    int arc;
    write_register(CONTROL, 32'h0);
    for (int bank = 0; bank < 2; bank++) begin
      for (int count = 0; count < 17; count++) begin
        slot = free_slots[bank].pop_front();
        arc = count < 12 ? full_arc : 1 - full_arc;
        queue_task(bank, slot, make_record(bank, slot, arc_unit(arc, count + bank), random_below(4)), 0);
      end
    end
    wait_submissions();
    write_register(CONTROL, 32'h3);
    wait_drained(300, $sformatf("arc %0d queues filled with injectors disabled", full_arc));
  endtask

  // With injector 1 disabled, arc 1's queues fill and every later arc-1 record bounces back to
  // the pending map, while injector 0 keeps the other queues empty. In each bank one slot of
  // every counter word bounces, and its place in the word runs through all eight.
  task automatic bounce_every_word();
    int slot;
    write_register(CONTROL, 32'h1);
    for (int bank = 0; bank < 2; bank++) begin
      for (int count = 0; count < 12; count++) begin
        slot = 8 * count + (count + 4) % 8;
        claim_slot(bank, slot);
        queue_task(bank, slot, make_record(bank, slot, arc_unit(1, count), 0), 0);
      end
      for (int word = 0; word < 64; word++) begin
        slot = 8 * word + word % 8;
        claim_slot(bank, slot);
        queue_task(bank, slot, make_record(bank, slot, arc_unit(1, word + bank), random_below(4)), 0);
      end
    end
    wait_submissions();
    steps(300);
    write_register(CONTROL, 32'h3);
    wait_drained(600, "bounced records");
  endtask

  task automatic test_pending();
    int blocked_from;
    int blocked_until;
    int late;
    int worst;
    watchdog_cycles = 12000;
    preload_pairs(0, 256, 0, 1);
    preload_pairs(1, 256, 1, 0);
    wait_submissions();
    spread_completions();
    wait_first_completion();
    steps(60);
    write_register(CONTROL, 32'h2);
    blocked_from = axi_response_edge;
    steps(BLOCK_CYCLES);
    write_register(CONTROL, 32'h3);
    blocked_until = axi_handshake_edge;
    wait_drained(3000, "after the injector block");

    // a flit inserted before the block reaches its port within 8 hops and 2 cycles of ejection
    late = 0;
    worst = 0;
    foreach (delivered_at[record]) begin
      if (arc_of(delivery_unit[record]) == 0 && delivered_at[record] > blocked_from + 12 &&
          delivered_at[record] <= blocked_until + 2)
        late++;
    end
    if (late != 0)
      fail($sformatf("%0d arc-0 tasks delivered between edges %0d and %0d with injector 0 disabled", late,
                     blocked_from + 12, blocked_until + 2));
    $display("FIGURE pending_wait_cycles %0d", worst_wait);
    if (worst_wait > PENDING_BOUND)
      fail($sformatf("a task waited %0d cycles from its last decrement to its unit, bound %0d", worst_wait,
                     PENDING_BOUND));

    // ready path with the injectors held
    for (int bank = 0; bank < 2; bank++)
      for (int delay = 0; delay < 8; delay++)
        drain_order_trial(bank, delay);
    for (int round = 0; round < 12; round++) begin
      full_queue_round(0);
      full_queue_round(1);
    end
    bounce_every_word();
    finish_bench(RETARGETS_NONE);
  endtask

  // each error counted once, with nothing else changed
  task automatic settle_and_check(input string when);
    wait_submissions();
    wait_drained(300, when);
    steps(20);
    check_counters(when, RETARGETS_NONE);
  endtask

  task automatic test_errors();
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] third;
    logic [63:0] fourth;
    logic [127:0] command;
    logic [31:0] word;
    int delivered_before;
    watchdog_cycles = 8000;

    // bank 0: context 3 (producer 100) feeds slots 10 (count 1) and 11 (count 2)
    first = make_record(0, 10, 5, 0);
    second = make_record(0, 11, 12, 1);
    queue_task(0, 10, first, 1);
    queue_task(0, 11, second, 2);
    queue_context(0, 3, context_word(100, 10, 11, 0, 0, 2));

    // bank 1: context 7 (producer 200) feeds slot 20, and context 8 (producer 300) feeds slot 21 and the unwritten 22
    third = make_record(1, 20, 2, 0);
    fourth = make_record(1, 21, 14, 3);
    queue_task(1, 20, third, 1);
    queue_task(1, 21, fourth, 1);
    queue_context(1, 7, context_word(200, 20, 0, 0, 0, 1));
    queue_context(1, 8, context_word(300, 21, 22, 0, 0, 2));
    settle_and_check("tables loaded");

    // rejected opcodes carrying a task that would be ready at once
    for (int opcode = 0; opcode < 4; opcode += 3) begin
      command = task_command(0, 30 + opcode, make_record(0, 30 + opcode, 1, 0), 0);
      command[127:126] = 2'(opcode);
      queue_command(command);
      settle_and_check($sformatf("opcode %0d", opcode));
    end

    // contexts with five and seven consumers, over an unused index and then a live one
    queue_context(0, 9, context_word(400, 40, 41, 42, 43, 5));
    settle_and_check("context with five consumers");
    queue_completion(0, completion_word(0, 9, 400));
    settle_and_check("completion of a refused context");
    queue_context(1, 7, context_word(999, 23, 24, 25, 26, 7));
    settle_and_check("context with seven consumers over a live one");

    // completions with reserved bits set to a live context
    for (int bit_index = 19; bit_index < 32; bit_index += 12) begin
      word = completion_word(0, 3, 100);
      word[bit_index] = 1'b1;
      queue_completion(6, word);
      settle_and_check($sformatf("completion with reserved bit %0d", bit_index));
    end

    // producer mismatch in each bank
    queue_completion(7, completion_word(0, 3, 101));
    settle_and_check("producer mismatch in bank 0");
    queue_completion(8, completion_word(1, 8, 301));
    settle_and_check("producer mismatch in bank 1");

    // the context is still whole: slot 10 runs and slot 11 drops to 1
    queue_completion(9, completion_word(0, 3, 100));
    settle_and_check("good completion");
    if (!delivered_at.exists(first)) fail("consumer not run after the errors before it");

    // a consumed context
    queue_completion(10, completion_word(0, 3, 100));
    settle_and_check("consumed context");

    // the refused context write left context 7 as it was
    queue_completion(11, completion_word(1, 7, 200));
    settle_and_check("context kept through a refused write");
    if (!delivered_at.exists(third)) fail("context overwritten by a refused context command");

    // contexts never written since the reset, with any producer
    queue_completion(14, completion_word(0, 250, random_below(1024)));
    queue_completion(15, completion_word(1, 251, random_below(1024)));
    settle_and_check("contexts never written");

    // a context without consumers is consumed once
    queue_context(1, 60, context_word(77, 0, 0, 0, 0, 0));
    settle_and_check("context without consumers");
    queue_completion(1, completion_word(1, 60, 77));
    settle_and_check("completion of a context without consumers");
    queue_completion(2, completion_word(1, 60, 77));
    settle_and_check("second completion of a context without consumers");

    // a consumer already at zero next to one that reaches it
    queue_completion(12, completion_word(1, 8, 300));
    settle_and_check("counter already at zero in bank 1");
    queue_context(0, 12, context_word(5, 10, 11, 0, 0, 2));
    settle_and_check("context over a finished task");
    queue_completion(13, completion_word(0, 12, 5));
    settle_and_check("counter already at zero in bank 0");
    if (!delivered_at.exists(second)) fail("consumer with count 2 not run");
    finish_bench(RETARGETS_NONE);
  endtask

  // a full unit, and task_ready toggling on every port
  task automatic test_backpressure();
    logic [31:0] value;
    watchdog_cycles = 9000;

    // unit 5 is full of its own targeted work
    ready_percent[5] = 0;
    for (int count = 0; count < UNIT_CAPACITY; count++) queue_ready_task(5, random_below(4), 1'b0);
    wait_submissions();
    wait_ejections(UNIT_CAPACITY, 600, "filling unit 5");

    // untargeted work must go around it while every other port stalls at random
    for (int unit = 0; unit < UNITS; unit++)
      if (unit != 5) ready_percent[unit] = 20 + 15 * (unit % 5);
    watched.delete();
    for (int count = 0; count < 160; count++) begin
      queue_ready_task(-1, random_below(4), 1'b1);
      if (count % 2 == 0) queue_ready_task((6 + count) % UNITS == 5 ? 6 : (6 + count) % UNITS, 0, 1'b1);
    end
    wait_tagged(2500, "untargeted work beside a full unit");
    if (count_tagged_at(5) != 0) fail("task delivered at the full unit while it held task_ready low");
    ready_percent[5] = 40;
    wait_drained(1500, "full unit released");

    // completions feeding tasks while every port and the submission port stall at random
    valid_percent = 60;
    untargeted_percent = 50;
    preload_pairs(0, 96, 0, 1);
    preload_pairs(1, 96, 1, 0);
    wait_submissions();
    spread_completions();
    for (int count = 0; count < 64; count++) queue_ready_task(count % 3 == 0 ? -1 : random_below(UNITS), 0, 1'b0);
    finish_bench(RETARGETS_SOME, 4000);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    start_bench();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "order": test_order();
      "targeted": test_targeted();
      "steering": test_steering();
      "credits": test_credits();
      "core_reset": test_core_reset();
      "axi": test_axi();
      "pending": test_pending();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "mixed": test_mixed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (!verdict_given) begin
      $display("BENCH FAIL test=%s: test ended without a verdict", test_name);
      $error("testbench failure");
    end
  end

endmodule
