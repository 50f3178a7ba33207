// Self-checking top-level testbench of the task scheduling unit
// READY_DEPTH must equal the block's own depth. The block is instantiated with its default, and the
// stopped-units runs use a copy of this file whose instance passes the parameter on.
module tsu_tb #(
  parameter int READY_DEPTH = 24
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int UNITS = 16;
  localparam int SLOTS = 512;
  localparam int CONTEXTS = 256;
  localparam int SWEEP_CYCLES = 64;
  localparam int LATENCY_BOUND = 12;
  localparam int UNIT_CAPACITY = 66;
  localparam int SETTLE_CYCLES = 40;
  localparam int QUEUE_DEPTH = READY_DEPTH / 2;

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
  string then_tests[$];
  string second_name;
  bit second_busy;
  int failures;
  int watchdog_cycles;
  bit verdict_given;
  int case_start;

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
      if (cycle - case_start > watchdog_cycles) begin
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

  function automatic void start_stream(int seed);
    random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    if (random_state == 0) fail($sformatf("seed %0d leaves the random stream at 0", seed));
  endfunction

  // +seed=N restarts the random stream from N
  function automatic void seed_random();
    int seed;
    if ($value$plusargs("seed=%d", seed)) start_stream(seed);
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

  // With +all_targeted every task names its unit, so the sampler's offers are never used. A case that still asks
  // for an untargeted task then fails.
  bit all_targeted;

  function automatic logic [63:0] make_record(int bank, int slot, int unit, int cost);
    logic [63:0] record;
    if (all_targeted && unit < 0) fail("untargeted task asked for under +all_targeted");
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
    // A following case starts on the same aclk phase as the first, so its load edges fall where the first's do.
    if (cycle % 2 != 0) @(posedge clk);
    case_start = cycle;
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
    core_closed_from = case_start + 10;
    core_closed_until = 1 << 30;
    axi_reset_edge = 0;
    axi_closed_from = case_start + 10;
    axi_response_from = case_start + 10;
    axi_closed_until = 1 << 30;
    lost_until = 0;
    allow_overwrite = 1'b0;
    model_live = 1;
    clear_model();
    lost.delete();
    delivered_at.delete();
    wait_of.delete();
    delivery_unit.delete();
    watched.delete();
    clear_mask_history();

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
    verdict_given = 1'b1;
    if (failures != 0) begin
      $display("BENCH FAIL test=%s: %0d failures", test_name, failures);
      $error("testbench failure");
      $finish;
    end

    // A run may go on to further cases (+then=a:b), each from reset, and passes only after the last.
    if (then_tests.size() != 0) begin
      $display("bench: test=%s passed at cycle %0d, next %s", test_name, cycle, then_tests[0]);
      return;
    end
    $display("bench: test=%s passed at cycle %0d", test_name, cycle);
    $display("BENCH PASS");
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
  // Options for measurement runs, all off by default: +untargeted leaves every consumer untargeted, +steer_mask=HEX
  // writes STEER_MASK before the tables are loaded, and +seed=N restarts the random stream from N.
  task automatic test_workload();
    real injection_rate;
    real decrement_rate;
    logic [15:0] mask;
    bit masked;
    int write_edge;
    int window_start;
    watchdog_cycles = 8000;
    seed_random();
    if ($test$plusargs("untargeted")) untargeted_percent = 100;
    masked = $value$plusargs("steer_mask=%h", mask);
    if (masked) begin
      write_mask({16'h0, mask});
      write_edge = axi_handshake_edge;
    end
    preload_pairs(0, 256, 0, 1);
    preload_pairs(1, 256, 1, 0);
    wait_submissions();
    spread_completions();
    wait_first_completion();
    steps(30);
    window_start = cycle;
    measure_two_rates(400, injection_rate, decrement_rate);
    $display("FIGURE injections_per_cycle %0.3f", injection_rate);
    $display("FIGURE decrements_per_cycle %0.3f", decrement_rate);
    if (masked) begin
      if (next_load_edge(write_edge) > window_start)
        fail($sformatf("case not placed: no allowance load between the STEER_MASK write at edge %0d and the window",
                       write_edge));
      wait_drained(3000, "end of test");
      check_mask_rule("end of test");
    end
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

  // Each unit holds threshold minus its allowance in its eject queue at a fresh snapshot. The
  // output buffer keeps two tasks out of that count, so a held unit is sent two more.
  task automatic set_allowances(input int threshold, input int allowance [UNITS], input string when);
    logic [31:0] snapshot [4];
    int occupancy;
    write_register(THRESHOLD, 32'(threshold));
    ready_task_bank = -1;
    ready_percent = '{default: 0};
    snapshot = '{default: 32'h0};
    for (int unit = 0; unit < UNITS; unit++) begin
      occupancy = threshold - allowance[unit];
      snapshot[unit / 4][8 * (unit % 4) +: 8] = 8'(occupancy);
      if (occupancy > 0)
        for (int count = 0; count < occupancy + 2; count++) queue_ready_task(unit, 0, 1'b0);
    end
    wait_submissions();
    wait_past_snapshot();
    wait_snapshot(snapshot, 100, when);
  endtask

  // A batch must be placed on the allowances of the snapshot it started after, so every task
  // has to reach its unit before the next snapshot, with a few cycles for the ring.
  task automatic steer_batch(input int bank, input int count, input int cost, input string when);
    int boundary;
    ready_task_bank = bank;
    watched.delete();
    for (int index = 0; index < count; index++) queue_ready_task(-1, cost, 1'b1);
    ready_percent = '{default: 100};
    boundary = core_release_edge + 3;
    while (boundary <= cycle) boundary += 1024;
    wait_tagged(boundary + 30 - cycle, when);
    wait_drained(800, when);
    ready_task_bank = -1;
  endtask

  // one bank assigning, so no two takes share a cycle
  function automatic void expect_exact(input int allowance [UNITS], input int cost, input string when);
    int admitted;
    for (int unit = 0; unit < UNITS; unit++) begin
      admitted = (allowance[unit] + cost) / (cost + 1);
      if (count_tagged_at(unit) != admitted)
        fail($sformatf("%s: unit %0d received %0d cost-%0d tasks, its allowance of %0d admits exactly %0d", when,
                       unit, count_tagged_at(unit), cost, allowance[unit], admitted));
    end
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
    int allowance [UNITS];
    int total;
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

    // Small allowances beside large ones in arc 0 and none in arc 1, with bank 0 assigning alone
    // at even costs and bank 1 at odd ones. An allowance of 4 or less cannot cover a take on its
    // way, so its unit must sit out the cycle after each take while its neighbour is offered.
    // Every unit must end with exactly the tasks that its allowance admits at cost + 1 a task.
    watchdog_cycles = cycle + 12000;
    for (int cost = 0; cost < 4; cost++) begin
      case (cost)
        0: allowance = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 3, 12, 0};
        1: allowance = '{0, 0, 0, 0, 3, 0, 0, 0, 0, 0, 0, 0, 12, 0, 0, 0};
        2: allowance = '{0, 0, 0, 0, 4, 12, 0, 0, 0, 0, 0, 0, 1, 12, 0, 0};
        default: allowance = '{0, 0, 0, 0, 0, 0, 2, 12, 0, 0, 0, 0, 0, 0, 3, 12};
      endcase
      set_allowances(12, allowance, $sformatf("small allowances at cost %0d", cost));
      total = 0;
      for (int unit = 0; unit < UNITS; unit++) total += (allowance[unit] + cost) / (cost + 1);
      steer_batch(cost % 2, total, cost, $sformatf("small allowances at cost %0d", cost));
      expect_exact(allowance, cost, $sformatf("small allowances at cost %0d", cost));
    end

    // Both banks assign 16 cost-0 tasks against 16 allowances in arc 0. Two takes in one cycle
    // may overrun an allowance by one, but some allowance is left until the last task is placed,
    // so a unit without allowance gets none of them. Each bank gets eight, so no arc queue can
    // fill and let a bank fall back to arc 1.
    for (int round = 0; round < 2; round++) begin
      if (round == 0) allowance = '{0, 0, 0, 0, 8, 8, 0, 0, 0, 0, 0, 0, 4, 0, 0, 0};
      else allowance = '{0, 0, 0, 0, 3, 0, 2, 4, 0, 0, 0, 0, 4, 3, 0, 0};
      set_allowances(round == 0 ? 8 : 4, allowance, $sformatf("both banks, round %0d", round));
      steer_batch(-1, 16, 0, $sformatf("both banks, round %0d", round));
      for (int unit = 0; unit < UNITS; unit++) begin
        if (allowance[unit] == 0 && count_tagged_at(unit) != 0)
          fail($sformatf("both banks, round %0d: unit %0d had no allowance and received %0d untargeted tasks",
                         round, unit, count_tagged_at(unit)));
        else if (count_tagged_at(unit) > allowance[unit] + 1)
          fail($sformatf("both banks, round %0d: unit %0d received %0d untargeted tasks on an allowance of %0d",
                         round, unit, count_tagged_at(unit), allowance[unit]));
      end
    end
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
    int unit;
    command_t command;
    bank = 0;
    batch = 0;
    while (generator_on) begin
      if (submit_queue.size() < 6 && free_slots[bank].size() >= 2 && free_contexts[bank].size() >= 8) begin
        slot_first = free_slots[bank].pop_front();
        slot_second = free_slots[bank].pop_front();
        index = free_contexts[bank].pop_front();
        producer = random_below(1024);
        unit = random_below(3) == 0 ? -1 : random_below(UNITS);
        if (all_targeted && unit < 0) unit = random_below(UNITS);
        queue_task(bank, slot_first, make_record(bank, slot_first, unit, random_below(4)), 1);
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
    expect_write_response(12'h07c, 32'h1, 4'hf, SLVERR);
    expect_write_response(12'h040, 32'h1, 4'hf, SLVERR);
    expect_write_response(12'h100, 32'h1, 4'hf, SLVERR);
    expect_write_response(12'hffc, 32'h1, 4'hf, SLVERR);
    expect_read_response(12'h07c, 32'h0, SLVERR);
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
  // injectors drain their bank. The bank holds one ready task fewer than a queue's depth for each
  // arc behind disabled injectors, so the pending map is empty, both queues have room and every
  // consumer takes the direct path. Each trial offers the completion at another distance from the enabling write,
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
    for (int count = 0; count < 2 * (QUEUE_DEPTH - 1); count++) begin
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

  // Both injectors are disabled while each bank fills one arc's queue and then takes five tasks
  // for the other arc, which arrive while the first is full. Over the two calls of a round each
  // queue takes five entries more than its depth, so in as many rounds as it has entries it fills
  // with its newest entry at every place in turn. At a depth of 5 or 10 entries the rounds take
  // seven more instead, because five more would bring the newest entry back to the same place.
  localparam int QUEUE_EXTRA = QUEUE_DEPTH % 5 == 0 ? 7 : 5;

  task automatic full_queue_round(input int full_arc);
    int slot;
    int arc;
    write_register(CONTROL, 32'h0);
    for (int bank = 0; bank < 2; bank++) begin
      for (int count = 0; count < QUEUE_DEPTH + QUEUE_EXTRA; count++) begin
        slot = free_slots[bank].pop_front();
        arc = count < QUEUE_DEPTH ? full_arc : 1 - full_arc;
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
      for (int count = 0; count < QUEUE_DEPTH; count++) begin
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
    for (int round = 0; round < QUEUE_DEPTH; round++) begin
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

  // STEER_MASK
  localparam logic [11:0] STEER_MASK = 12'h00c;
  localparam logic [15:0] RESERVED_UNITS = 16'h5a5a;
  localparam int RETARGET_BOUND = 40;
  localparam int MASK_LAG = 3;

  logic [15:0] mask_value = 16'h0;
  int mask_write_edge [$];
  logic [15:0] mask_write_value [$];
  int mask_load_edge [$];
  bit mask_load_cleared [$];
  int mask_judged [logic [63:0]];
  int mask_judged_count;

  // allowance loads
  // The load takes the edge after each snapshot. A core reset clears the allowances, which we record as a
  // load of 0 so that the rule below never blames a task placed before the next real load.
  always @(negedge clk) begin
    int edge_number;
    edge_number = cycle + 1;
    if (core_reset_edge > 0 && edge_number == core_reset_edge + 3) begin
      mask_load_edge.push_back(edge_number);
      mask_load_cleared.push_back(1'b1);
    end
    if (core_release_edge > core_reset_edge && edge_number >= core_release_edge + 4 &&
        (edge_number - core_release_edge - 4) % 1024 == 0) begin
      mask_load_edge.push_back(edge_number);
      mask_load_cleared.push_back(1'b0);
    end
  end

  // register value after the given edge
  function automatic logic [15:0] mask_after(int edge_number);
    for (int index = mask_write_edge.size() - 1; index >= 0; index--)
      if (mask_write_edge[index] <= edge_number) return mask_write_value[index];
    return 16'h0;
  endfunction

  // mask taken by the last allowance load at or before the given edge
  function automatic logic [15:0] mask_loaded(int edge_number);
    for (int index = mask_load_edge.size() - 1; index >= 0; index--)
      if (mask_load_edge[index] <= edge_number)
        return mask_load_cleared[index] ? 16'h0 : mask_after(mask_load_edge[index] - 1);
    return 16'h0;
  endfunction

  function automatic void clear_mask_history();
    mask_value = 16'h0;
    mask_write_edge.delete();
    mask_write_value.delete();
    mask_load_edge.delete();
    mask_load_cleared.delete();
    mask_judged.delete();
    mask_judged_count = 0;
  endfunction

  function automatic int next_load_edge(int after);
    int load;
    load = core_release_edge + 4;
    while (load <= after) load += 1024;
    return load;
  endfunction

  // An untargeted task placed or retargeted at this edge may not go to a unit whose bit was set at the load in
  // force and has been set in the register for the whole lag. The fallback and the retarget decide in the cycle
  // that starts MASK_LAG edges after a write, and the task takes its unit at the edge that ends it, so the
  // register is taken over the MASK_LAG + 1 edges before this one. A unit counts as barred only where no
  // reading of the offer latency would allow it.
  function automatic bit mask_bars(int unit, int edge_number);
    logic [15:0] barred;
    barred = mask_loaded(edge_number - 2) & mask_loaded(edge_number);
    for (int back = 0; back <= MASK_LAG + 1; back++) barred &= mask_after(edge_number - back);
    return barred[unit];
  endfunction

  // Every untargeted task delivered so far was placed, and perhaps retargeted, between its release and its
  // delivery. If its unit was barred over that whole span, one of those assignments broke the mask.
  function automatic void check_mask_rule(string when);
    int released_edge;
    int unit;
    bit barred;
    foreach (delivered_at[record]) begin
      if (record[63] || mask_judged.exists(record) || !wait_of.exists(record)) continue;
      mask_judged[record] = 1;
      released_edge = delivered_at[record] - wait_of[record];
      unit = delivery_unit[record];
      if (mask_after(released_edge) != 16'h0 || mask_after(delivered_at[record]) != 16'h0) mask_judged_count++;
      barred = 1'b1;
      for (int edge_number = released_edge; edge_number <= delivered_at[record] && barred; edge_number++)
        barred = mask_bars(unit, edge_number);
      if (barred)
        fail($sformatf("%s: untargeted task %h released at edge %0d reached unit %0d at edge %0d, %s %h, register %h)",
                       when, record, released_edge, unit, delivered_at[record], "masked all the while (load",
                       mask_loaded(released_edge), mask_after(released_edge)));
    end
    $display("mask rule (%s): %0d untargeted tasks judged under a mask", when, mask_judged_count);
  endfunction

  task automatic write_mask(input logic [31:0] data, input logic [3:0] strobe = 4'hf,
                            input logic [11:0] address = STEER_MASK, input int address_delay = 0,
                            input int data_delay = 0, input int response_delay = 0);
    logic [1:0] response;
    axi_write(address, data, strobe, response, address_delay, data_delay, response_delay);
    if (response != OKAY)
      fail($sformatf("write of %h to STEER_MASK (%h) with strobes %b answered %b", data, address, strobe, response));
    if (strobe[0]) mask_value[7:0] = data[7:0];
    if (strobe[1]) mask_value[15:8] = data[15:8];
    mask_write_edge.push_back(axi_handshake_edge);
    mask_write_value.push_back(mask_value);
  endtask

  // An idle slave takes a write at the fourth clk edge after the aclk edge at which it is offered.
  task automatic write_mask_at(input logic [31:0] data, input int edge_number, input string when);
    if (edge_number % 2 == 0) fail($sformatf("%s: edge %0d is not an aclk edge", when, edge_number));
    step_until(edge_number - 4);
    write_mask(data);
    if (axi_handshake_edge != edge_number)
      fail($sformatf("%s: case not placed, STEER_MASK written at edge %0d, wanted %0d", when, axi_handshake_edge,
                     edge_number));
  endtask

  task automatic expect_mask(input string when);
    expect_register(STEER_MASK, {16'h0, mask_value}, when);
  endtask

  // The register clears from the third aclk edge of the reset. We take it as clear from the first, which can
  // only excuse a task.
  task automatic axi_reset_clearing_mask(input int low_aclk_cycles);
    axi_monitor_on = 1'b0;
    axi_reset(low_aclk_cycles);
    axi_monitor_on = 1'b1;
    mask_value = 16'h0;
    mask_write_edge.push_back(axi_reset_edge);
    mask_write_value.push_back(16'h0);
  endtask

  function automatic int count_tagged_in(logic [15:0] units);
    int count;
    count = 0;
    for (int unit = 0; unit < UNITS; unit++)
      if (units[unit]) count += count_tagged_at(unit);
    return count;
  endfunction

  // untargeted tasks delivered to the given units since the case began
  function automatic int count_untargeted_in(logic [15:0] units);
    int count;
    count = 0;
    foreach (delivery_unit[record])
      if (!record[63] && units[delivery_unit[record]]) count++;
    return count;
  endfunction

  // register, strobes and decode
  task automatic test_mask_register();
    logic [31:0] value;
    logic [1:0] response;
    watchdog_cycles = 6000;

    // reset value
    expect_register(STEER_MASK, 32'h0, "STEER_MASK reset value");
    expect_register(STEER_MASK + 12'h3, 32'h0, "STEER_MASK with low address bits set");

    // implemented bits and byte strobes
    write_mask(32'hffff_ffff);
    expect_register(STEER_MASK, 32'h0000_ffff, "all bits written");
    write_mask(32'h0000_0000, 4'b1100);
    expect_register(STEER_MASK, 32'h0000_ffff, "strobes 3:2 alone");
    write_mask(32'h0000_0000, 4'b0000);
    expect_register(STEER_MASK, 32'h0000_ffff, "no strobe");
    write_mask(32'h1234_5678, 4'b0001);
    expect_register(STEER_MASK, 32'h0000_ff78, "strobe 0");
    write_mask(32'h8765_4321, 4'b0010);
    expect_register(STEER_MASK, 32'h0000_4378, "strobe 1");
    write_mask(32'hffff_0000, 4'b1111);
    expect_register(STEER_MASK, 32'h0000_0000, "bits 31:16 written");
    write_mask(32'hffff_ffff, 4'b1101);
    expect_register(STEER_MASK, 32'h0000_00ff, "every strobe but 1");
    write_mask(32'hffff_ffff, 4'b1110);
    expect_register(STEER_MASK, 32'h0000_ffff, "every strobe but 0");
    write_mask(32'h0000_a5c3, 4'b0011);
    expect_register(STEER_MASK, 32'h0000_a5c3, "strobes 1:0");

    // every bit alone, set and clear
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      write_mask(32'h5a5a_0000 | (32'h1 << bit_index));
      expect_register(STEER_MASK, 32'h1 << bit_index, $sformatf("bit %0d alone", bit_index));
      write_mask(32'hffff_ffff ^ (32'h1 << bit_index));
      expect_register(STEER_MASK, 32'h0000_ffff ^ (32'h1 << bit_index), $sformatf("bit %0d clear", bit_index));
    end

    // decode by word
    write_mask(32'h0000_1e1e, 4'hf, STEER_MASK + 12'h2);
    expect_register(STEER_MASK + 12'h1, 32'h0000_1e1e, "write with low address bits set");
    expect_write_response(STEER_MASK + 12'h100, 32'h0000_ffff, 4'hf, SLVERR);
    expect_write_response(STEER_MASK + 12'h800, 32'h0000_ffff, 4'hf, SLVERR);
    expect_read_response(STEER_MASK + 12'h100, 32'h0, SLVERR);
    expect_mask("after writes to aliases of the offset");

    // neighbours
    expect_register(CONTROL, CONTROL_RESET, "CONTROL beside STEER_MASK");
    expect_register(THRESHOLD, THRESHOLD_RESET, "THRESHOLD beside STEER_MASK");
    expect_register(STATUS, {STATUS_IDENTITY, 16'h0001}, "STATUS beside STEER_MASK");
    for (int index = 0; index < 4; index++)
      expect_register(OCCUPANCY0 + 12'(4 * index), 32'h0, "OCCUPANCY beside STEER_MASK");
    write_register(THRESHOLD, 32'h0000_1e2a);
    write_register(CONTROL, 32'h0000_1e1e);
    expect_register(THRESHOLD, 32'h2a, "THRESHOLD written beside STEER_MASK");
    expect_register(CONTROL, 32'h2, "CONTROL written beside STEER_MASK");
    expect_mask("after writes to CONTROL and THRESHOLD");
    write_register(CONTROL, CONTROL_RESET);
    write_register(THRESHOLD, THRESHOLD_RESET);
    expect_write_response(STATUS, 32'hffff_ffff, 4'hf, SLVERR);
    expect_write_response(OCCUPANCY0, 32'hffff_ffff, 4'hf, SLVERR);
    expect_mask("after refused writes beside it");

    // address and data in either order, responses held
    write_mask(32'h0000_0f0f, 4'hf, STEER_MASK, 0, 3, 2);
    expect_mask("late data");
    write_mask(32'h0000_f0f0, 4'hf, STEER_MASK, 4, 0, 3);
    axi_read(STEER_MASK, value, response, 3);
    if (response != OKAY || value != 32'h0000_f0f0)
      fail($sformatf("held read of STEER_MASK returned %h (%b), expected f0f0", value, response));

    // a read and a write offered together
    axi_write_with_read(STEER_MASK, 32'h0000_3c3c, STEER_MASK, 32'h0000_f0f0);
    mask_value = 16'h3c3c;
    axi_write_with_read(STEER_MASK, 32'h0000_c3c3, CONTROL, CONTROL_RESET);
    mask_value = 16'hc3c3;
    expect_mask("after writes offered with reads");
    expect_register(CONTROL, CONTROL_RESET, "CONTROL after the mask writes");
    expect_register(THRESHOLD, THRESHOLD_RESET, "THRESHOLD after the mask writes");
    check_counters("after the mask accesses", RETARGETS_NONE);
    finish_bench(RETARGETS_NONE);
  endtask

  // each domain's reset alone with a mask set
  task automatic test_mask_reset();
    logic [31:0] value;
    logic [1:0] response;
    int next_load;
    int early;
    int early_reserved;
    int released_edge;
    watchdog_cycles = 9000;
    write_mask(32'(RESERVED_UNITS));
    expect_mask("mask before the resets");

    // core reset alone in mid-traffic, and a read waiting for the core
    generator_on = 1'b1;
    fork
      generate_traffic();
    join_none
    steps(300);
    generator_on = 1'b0;
    fork
      core_reset(8);
    join_none
    steps(8);
    axi_read(STEER_MASK, value, response);
    if (axi_handshake_edge < core_release_edge + 70 || axi_handshake_edge > core_release_edge + 72)
      fail($sformatf("read of STEER_MASK taken at edge %0d, rst_n first sampled high at edge %0d", axi_handshake_edge,
                     core_release_edge));
    if (response != OKAY || value != {16'h0, RESERVED_UNITS})
      fail($sformatf("STEER_MASK reads %h (%b) after a core reset alone, expected %h", value, response,
                     RESERVED_UNITS));
    expect_register(THRESHOLD, THRESHOLD_RESET, "THRESHOLD after a core reset alone");

    // the kept mask steers from the first load after the core leaves reset
    watched.delete();
    for (int count = 0; count < 96; count++) queue_ready_task(-1, random_below(4), 1'b1);
    wait_tagged(1200, "untargeted tasks after the core reset");
    if (count_tagged_in(RESERVED_UNITS) != 0)
      fail($sformatf("%0d untargeted tasks reached units of the kept mask %h after the core reset",
                     count_tagged_in(RESERVED_UNITS), RESERVED_UNITS));
    wait_drained(600, "after the core reset");
    check_mask_rule("core reset alone");

    // With THRESHOLD at 0 every allowance is 0, so only the fallback places untargeted tasks.
    write_register(THRESHOLD, 32'h0);
    wait_past_snapshot();

    // aresetn alone while untargeted tasks arrive
    valid_percent = 10;
    watched.delete();
    for (int count = 0; count < 64; count++) queue_ready_task(-1, random_below(4), 1'b1);
    steps(200);
    axi_reset_clearing_mask(6);
    next_load = next_load_edge(cycle);
    axi_read(STEER_MASK, value, response);
    if (response != OKAY || value != 32'h0)
      fail($sformatf("first read after the AXI reset: STEER_MASK %h (%b), expected 0", value, response));
    expect_register(THRESHOLD, THRESHOLD_RESET, "THRESHOLD after the AXI reset");
    expect_register(CONTROL, CONTROL_RESET, "CONTROL after the AXI reset");
    wait_submissions();
    valid_percent = 100;
    wait_tagged(1500, "untargeted tasks around the AXI reset");

    // the fallback stops avoiding the cleared units at once, before the next load
    early = 0;
    early_reserved = 0;
    foreach (watched[record]) begin
      if (!delivered_at.exists(record) || !wait_of.exists(record)) continue;
      released_edge = delivered_at[record] - wait_of[record];
      if (released_edge > axi_release_edge + 6 && delivered_at[record] < next_load) begin
        early++;
        if (RESERVED_UNITS[delivery_unit[record]]) early_reserved++;
      end
    end
    $display("mask_reset: %0d untargeted tasks released after the AXI reset and delivered before the next load, %0d %s",
             early, early_reserved, "at formerly masked units");
    if (early < 8)
      fail($sformatf("case not placed: %0d untargeted tasks released between the AXI reset and the next load", early));
    else if (early_reserved == 0)
      fail($sformatf("none of %0d untargeted tasks released after the AXI reset reached a formerly masked unit %s",
                     early, "before the next load"));
    wait_drained(600, "after the AXI reset");
    check_mask_rule("AXI reset alone");

    // every unit has allowance again from the next load
    wait_past_snapshot();
    watched.delete();
    for (int count = 0; count < 64; count++) queue_ready_task(-1, 0, 1'b1);
    wait_tagged(800, "untargeted tasks after the next load");
    if (count_tagged_in(RESERVED_UNITS) == 0)
      fail("no untargeted task reached a formerly masked unit after the load that followed the AXI reset");
    wait_drained(600, "end of the reset cases");
    check_mask_rule("end of test");
    finish_bench(RETARGETS_NONE);
  endtask

  // all 16 units masked
  task automatic test_mask_all();
    logic [31:0] snapshot [4];
    int untargeted_seen;
    int targeted_missing;
    int next_load;
    int latest;
    watchdog_cycles = 8000;
    write_mask(32'hffff);

    // distinct occupancies, so the snapshot shows every unit
    ready_percent = '{default: 0};
    for (int unit = 0; unit < UNITS; unit++)
      for (int count = 0; count < unit + 2; count++) queue_ready_task(unit, 0, 1'b0);
    wait_submissions();
    for (int unit = 0; unit < UNITS; unit++) snapshot[unit / 4][8 * (unit % 4) +: 8] = 8'(unit);
    wait_snapshot(snapshot, 1300, "every unit masked");
    ready_percent = '{default: 100};

    // untargeted tasks wait in the pending map, targeted ones go through
    watched.delete();
    for (int count = 0; count < 48; count++) begin
      queue_ready_task(-1, random_below(4), 1'b1);
      queue_ready_task(random_below(UNITS), random_below(4), 1'b1);
    end
    wait_submissions();
    steps(600);
    untargeted_seen = 0;
    targeted_missing = 0;
    foreach (watched[record]) begin
      if (delivered_at.exists(record) && !record[63]) untargeted_seen++;
      if (!delivered_at.exists(record) && record[63]) targeted_missing++;
    end
    if (untargeted_seen != 0) fail($sformatf("%0d untargeted tasks delivered with every unit masked", untargeted_seen));
    if (targeted_missing != 0)
      fail($sformatf("%0d targeted tasks not delivered within 600 cycles with every unit masked", targeted_missing));

    // still waiting after the next load
    wait_past_snapshot();
    steps(100);
    foreach (watched[record])
      if (delivered_at.exists(record) && !record[63])
        fail($sformatf("untargeted task %h delivered to unit %0d at edge %0d with every unit masked", record,
                       delivery_unit[record], delivered_at[record]));

    // Every allowance is 0 under this load, so the cleared register lets the fallback place them at once.
    write_mask(32'h0);
    next_load = next_load_edge(axi_handshake_edge);
    wait_tagged(next_load - cycle - 20, "mask cleared");
    latest = 0;
    foreach (watched[record])
      if (delivered_at.exists(record) && delivered_at[record] > latest) latest = delivered_at[record];
    $display("mask_all: waiting tasks delivered by edge %0d, mask cleared at edge %0d", latest, axi_handshake_edge);
    check_mask_rule("end of test");
    finish_bench(RETARGETS_NONE);
  endtask

  // one unmasked unit per arc, so no fallback at all
  task automatic test_mask_single();
    logic [31:0] snapshot [4];
    int load_edge;
    int first_interval;
    watchdog_cycles = 4000;
    write_register(THRESHOLD, 32'd8);
    write_mask(32'hfbdf);
    wait_past_snapshot();

    // empty open units, so each allowance is 8
    for (int index = 0; index < 4; index++) read_register(OCCUPANCY0 + 12'(4 * index), snapshot[index]);
    if (snapshot[1][14:8] != 7'd0 || snapshot[2][22:16] != 7'd0 || snapshot[3][14:8] != 7'd0)
      fail($sformatf("units 5, 10 and 13 hold %0d, %0d and %0d tasks at the snapshot, expected none",
                     snapshot[1][14:8], snapshot[2][22:16], snapshot[3][14:8]));

    // Units 5 and 10 alone have allowance and one bank places, so both must take their whole allowance of 8 before
    // the next load and the other 8 tasks wait in the pending map. The offers park on the lone open unit of each
    // arc, and an offer that no bank can take must not hold the last of an allowance back.
    load_edge = next_load_edge(cycle);
    ready_task_bank = 0;
    watched.delete();
    for (int count = 0; count < 24; count++) queue_ready_task(-1, 0, 1'b1);
    ready_task_bank = -1;
    step_until(load_edge - 60);
    first_interval = count_tagged_delivered();
    $display("mask_single: %0d untargeted tasks at unit 5, %0d at unit 10 before the next load at edge %0d",
             count_tagged_at(5), count_tagged_at(10), load_edge);
    if (count_tagged_at(5) != 8 || count_tagged_at(10) != 8 || first_interval != 16)
      fail($sformatf("%0d untargeted tasks delivered before the next load, %0d at unit 5 and %0d at unit 10, %s",
                     first_interval, count_tagged_at(5), count_tagged_at(10), "expected exactly 8 at each"));

    // Arc 1 fully masked from this load on, and unit 13 alone open in arc 0: the 8 waiting tasks take unit 13's
    // new allowance.
    write_mask(32'hdfff);
    wait_tagged(load_edge + 200 - cycle, "after the next load");
    $display("mask_single: %0d untargeted tasks at unit 13 after the load, %0d at units 5 and 10 in all",
             count_tagged_at(13), count_tagged_at(5) + count_tagged_at(10));
    if (count_tagged_at(13) != 8)
      fail($sformatf("%0d of the 8 waiting untargeted tasks reached unit 13, the only unit with allowance",
                     count_tagged_at(13)));
    if (count_tagged_at(5) + count_tagged_at(10) + count_tagged_at(13) != 24)
      fail($sformatf("%0d of 24 untargeted tasks reached units 5, 10 and 13, the only units with allowance",
                     count_tagged_at(5) + count_tagged_at(10) + count_tagged_at(13)));
    wait_drained(600, "end of the single unit cases");
    check_mask_rule("end of test");
    finish_bench(RETARGETS_NONE);
  endtask

  // flits that miss a unit of a masked arc
  // In an arc with a masked unit, a unit whose queue and untargeted tasks on their way reach 56 gets no more
  // untargeted tasks, so an untargeted flit misses it only where targeted tasks, which the sampler does not count,
  // fill it first. We stop the unit at 48 entries and turn its arc's injector off while each bank queues 8 targeted
  // tasks for it and then its untargeted ones, which are assigned to the unit as they arrive. The injector then
  // takes from the two banks in turn, so the 16 targeted tasks bring the queue to 64 before any untargeted flit
  // comes. A bank's ready queue for the arc holds 12 records, which leaves room for 4 untargeted ones.
  localparam int MISS_QUEUED = 48;
  localparam int MISS_TARGETED = 16;

  task automatic queue_behind_targeted(input int unit, input int untargeted [2]);
    write_register(CONTROL, arc_of(unit) == 0 ? 32'h2 : 32'h1);
    for (int bank = 0; bank < 2; bank++) begin
      ready_task_bank = bank;
      for (int count = 0; count < MISS_TARGETED / 2; count++) queue_ready_task(unit, 0, 1'b0);
    end
    watched.delete();
    for (int bank = 0; bank < 2; bank++) begin
      ready_task_bank = bank;
      for (int count = 0; count < untargeted[bank]; count++) queue_ready_task(-1, 0, 1'b1);
    end
    ready_task_bank = -1;
    wait_submissions();
    write_register(CONTROL, CONTROL_RESET);
  endtask

  // targeted tasks for the unit that are released and not yet delivered
  function automatic int held_at(int unit);
    int count;
    count = 0;
    foreach (released[record])
      if (record[63] && int'(record[62:59]) == unit) count++;
    return count;
  endfunction

  // The unit is let go until it holds no more than the given queue and its two-entry output buffer, then stopped
  // and topped up, because it may deliver one more after the stop.
  task automatic hold_unit_at(input int unit, input int queued, input string when);
    logic [31:0] ejections;
    int start;
    int missing;
    start = cycle;
    ready_percent[unit] = 100;
    while (held_at(unit) > queued + 2) begin
      step();
      if (cycle - start > 300) begin
        fail($sformatf("%s: unit %0d still holds %0d tasks after 300 cycles", when, unit, held_at(unit)));
        break;
      end
    end
    ready_percent[unit] = 0;
    steps(4);
    missing = queued + 2 - held_at(unit);
    read_counter(EJECTIONS, ejections);
    for (int count = 0; count < missing; count++) queue_ready_task(unit, 0, 1'b0);
    wait_submissions();
    wait_ejections(longint'(ejections) + missing, 200, when);
  endtask

  // a retarget in an arc with a masked unit
  task automatic test_mask_retarget();
    logic [31:0] snapshot [4];
    logic [31:0] retargets;
    int enabled_edge;
    int latest;
    watchdog_cycles = 4000;

    // Unit 8 is masked, and unit 3 alone has allowance in arc 1 while every other unit holds 8 tasks at
    // THRESHOLD 8. Release 1.1 would retarget a flit that misses unit 3 to the alternate offer, unit 8, and
    // release 1.2 would retarget nothing in arc 1.
    write_register(THRESHOLD, 32'd8);
    write_mask(32'h0100);
    ready_percent = '{default: 0};
    for (int count = 0; count < 10; count++)
      for (int unit = 0; unit < UNITS; unit++)
        if (unit != 3) queue_ready_task(unit, 0, 1'b0);
    wait_submissions();
    snapshot = '{32'h00080808, 32'h08080808, 32'h08080808, 32'h08080808};
    wait_snapshot(snapshot, 1300, "unit 3 alone with allowance in arc 1");

    // unit 3 stopped at 48 entries, the others draining
    for (int unit = 0; unit < UNITS; unit++) ready_percent[unit] = unit == 3 ? 0 : 100;
    for (int count = 0; count < MISS_QUEUED + 2; count++) queue_ready_task(3, 0, 1'b0);
    wait_submissions();
    wait_ejections(15 * 10 + MISS_QUEUED + 2, 600, "unit 3 at 48 entries");

    // Four flits from bank 0 take unit 3's allowance behind the targeted tasks that fill it, so all four miss it.
    // Its alternate, unit 8, is masked, so each must be retargeted to an open unit of arc 1 within a lap of 18
    // cycles.
    queue_behind_targeted(3, '{4, 0});
    enabled_edge = cycle;
    wait_tagged(RETARGET_BOUND + 40, "flits that missed unit 3");
    latest = 0;
    foreach (watched[record])
      if (delivered_at.exists(record) && delivered_at[record] > latest) latest = delivered_at[record];
    read_counter(RETARGETS, retargets);
    $display("mask_retarget: flits that missed unit 3 delivered %0d cycles after the enable, %0d retargets, %0d at unit 9",
             latest - enabled_edge, retargets, count_tagged_at(9));
    if (count_tagged_in_arc(1) != 4 || count_tagged_at(3) != 0 || count_tagged_at(8) != 0)
      fail($sformatf("%0d of 4 flits that missed unit 3 retargeted within arc 1, %0d at unit 3, %0d at unit 8",
                     count_tagged_in_arc(1) - count_tagged_at(3) - count_tagged_at(8), count_tagged_at(3),
                     count_tagged_at(8)));
    if (retargets != 4) fail($sformatf("RETARGETS reads %0d, expected 4, one for each flit that missed unit 3",
                                       retargets));

    // The first retarget zeroed unit 3's allowance, so both arcs are spent and 4 more tasks from bank 0 take the
    // fallback. None may end at the full unit 3 or the masked unit 8.
    ready_task_bank = 0;
    for (int count = 0; count < 4; count++) queue_ready_task(-1, 0, 1'b1);
    ready_task_bank = -1;
    wait_submissions();
    wait_tagged(RETARGET_BOUND + 60, "tasks placed by the fallback");
    read_counter(RETARGETS, retargets);
    $display("mask_retarget: %0d of 8 untargeted tasks in arc 1, %0d retargets", count_tagged_in_arc(1), retargets);
    if (count_tagged_at(3) != 0 || count_tagged_at(8) != 0)
      fail($sformatf("%0d untargeted tasks at the full unit 3 and %0d at the masked unit 8", count_tagged_at(3),
                     count_tagged_at(8)));
    if (retargets < 4 || retargets > 8)
      fail($sformatf("RETARGETS reads %0d after 8 untargeted tasks, 4 of which missed unit 3", retargets));
    write_mask(32'h0);
    ready_percent = '{default: 100};
    wait_drained(600, "end of the retarget cases");
    check_mask_rule("end of test");
    finish_bench(RETARGETS_SOME);
  endtask

  // mask 0x0F00 with every queue at THRESHOLD 48 (design review case M1)
  task automatic test_mask_saturation();
    logic [31:0] snapshot [4];
    logic [31:0] retargets;
    int circling [logic [63:0]];
    int extra;
    int occupancy;
    int arc0_count;
    watchdog_cycles = 5000;
    write_register(THRESHOLD, 32'd48);
    write_mask(32'h0f00);

    // every queue at the threshold but unit 3, which keeps an allowance of 8
    ready_percent = '{default: 0};
    for (int count = 0; count < 50; count++)
      for (int unit = 0; unit < UNITS; unit++)
        if (count < 42 || unit != 3) queue_ready_task(unit, 0, 1'b0);
    wait_submissions();
    snapshot = '{32'h28303030, 32'h30303030, 32'h30303030, 32'h30303030};
    wait_snapshot(snapshot, 2200, "unit 3 below the threshold");

    // Unit 3 takes 8 more tasks after the snapshot and stops at 48 entries. Eight untargeted flits, four from each
    // bank, take its allowance behind the targeted tasks that fill it, so they miss it. Its alternate, unit 8, is
    // masked, so they are retargeted to the open units 0 to 2.
    for (int count = 0; count < MISS_QUEUED + 2 - 42; count++) queue_ready_task(3, 0, 1'b0);
    wait_submissions();
    wait_ejections(15 * 50 + MISS_QUEUED + 2, 600, "unit 3 at 48 entries");
    queue_behind_targeted(3, '{4, 4});
    steps(100);
    read_counter(RETARGETS, retargets);
    if (retargets == 0 || retargets > 8)
      fail($sformatf("RETARGETS reads %0d after 8 untargeted tasks placed on unit 3 ahead of its filling", retargets));
    circling = watched;

    // Every queue at or above the threshold. Nothing drains, so the next snapshot shows where the eight went.
    wait_past_snapshot();
    extra = 0;
    for (int index = 0; index < 4; index++) read_register(OCCUPANCY0 + 12'(4 * index), snapshot[index]);
    for (int unit = 0; unit < UNITS; unit++) begin
      occupancy = int'(snapshot[unit / 4][8 * (unit % 4) +: 8]);
      if (unit == 3 ? occupancy != 64 : occupancy < 48 || (unit >= 8 && unit < 12 && occupancy != 48))
        fail($sformatf("unit %0d holds %0d tasks after the retargets, %s", unit, occupancy,
                       unit == 3 ? "full at 64" : "masked units stay at 48 and others take the retargets"));
      if (unit != 3) extra += occupancy - 48;
    end
    $display("mask_saturation: %0d retargets, %0d more tasks at units 0 to 2, %0d in arc 0", retargets,
             int'(snapshot[0][7:0]) + int'(snapshot[0][15:8]) + int'(snapshot[0][23:16]) - 144, extra -
             (int'(snapshot[0][7:0]) + int'(snapshot[0][15:8]) + int'(snapshot[0][23:16]) - 144));
    if (extra != 8) fail($sformatf("%0d of the 8 untargeted tasks held at the open units", extra));

    // Every allowance is 0, so both arcs are spent, and both fall back: arc 0 over all its units and arc 1 over
    // units 0 to 3, the four it has open. Those for the full unit 3 are retargeted to units 0 to 2.
    for (int unit = 0; unit < UNITS; unit++) ready_percent[unit] = arc_of(unit) == 0 ? 100 : 0;
    watched.delete();
    for (int count = 0; count < 32; count++) queue_ready_task(-1, random_below(4), 1'b1);
    wait_submissions();
    steps(300);
    arc0_count = count_tagged_delivered();
    ready_percent = '{default: 100};
    wait_tagged(600, "untargeted work under saturation");
    $display("mask_saturation: untargeted tasks in arc 0 %0d, arc 1 %0d", count_tagged_in_arc(0),
             count_tagged_in_arc(1));
    if (arc0_count != count_tagged_in_arc(0))
      fail($sformatf("%0d untargeted tasks reached arc 0 while arc 1 held its queues, %0d in all", arc0_count,
                     count_tagged_in_arc(0)));
    if (count_tagged_in_arc(1) == 0)
      fail("no untargeted task reached arc 1 under saturation, although four of its units are open");
    if (count_tagged_in(16'h0f08) != 0)
      fail($sformatf("%0d untargeted tasks reached the full unit 3 or a masked unit under saturation",
                     count_tagged_in(16'h0f08)));

    // none of the first eight kept the full unit 3
    watched = circling;
    wait_tagged(300, "the eight retargeted tasks");
    if (count_tagged_at(3) != 0)
      fail($sformatf("%0d of 8 untargeted tasks kept the full unit 3", count_tagged_at(3)));
    wait_drained(600, "saturation");
    check_mask_rule("end of test");
    finish_bench(RETARGETS_SOME);
  endtask

  // One bank places a batch on allowances of 8 at every unit not masked at the load, then 16 more by the
  // fallback, which must avoid every unit masked in the register. Units hold their tasks until both are placed.
  task automatic mask_batches(input logic [15:0] load_mask, input logic [15:0] register_mask, input string when);
    int first_batch [logic [63:0]];
    logic [31:0] ejections;
    int open_units;
    int wanted;
    open_units = UNITS - $countones(load_mask);
    ready_task_bank = 0;
    ready_percent = '{default: 0};
    read_counter(EJECTIONS, ejections);
    watched.delete();
    for (int count = 0; count < 8 * open_units; count++) queue_ready_task(-1, 0, 1'b1);
    wait_submissions();
    wait_ejections(longint'(ejections) + 8 * open_units, 600, when);
    first_batch = watched;
    watched.delete();
    for (int count = 0; count < 16; count++) queue_ready_task(-1, 0, 1'b1);
    wait_submissions();
    wait_ejections(longint'(ejections) + 8 * open_units + 16, 600, when);
    ready_percent = '{default: 100};
    ready_task_bank = -1;
    wait_drained(600, when);
    for (int unit = 0; unit < UNITS; unit++)
      if (register_mask[unit] && count_tagged_at(unit) != 0)
        fail($sformatf("%s: the fallback placed %0d untargeted tasks on unit %0d, masked in the register", when,
                       count_tagged_at(unit), unit));
    watched = first_batch;
    for (int unit = 0; unit < UNITS; unit++) begin
      wanted = load_mask[unit] ? 0 : 8;
      if (count_tagged_at(unit) != wanted)
        fail($sformatf("%s: unit %0d received %0d tasks of the allowance batch, the load (mask %h) gave it %0d", when,
                       unit, count_tagged_at(unit), load_mask, wanted));
    end
  endtask

  // writes between loads, on the load edge and just before it
  task automatic test_mask_midwrite();
    int load_edge;
    watchdog_cycles = 8000;
    write_register(THRESHOLD, 32'd8);

    // between loads: allowances stay as loaded, the fallback follows the register at once
    wait_past_snapshot();
    load_edge = next_load_edge(cycle) - 1024;
    step_until(load_edge + 100);
    write_mask(32'h0f00);
    mask_batches(16'h0000, 16'h0f00, "write between loads");

    // The register takes this write on the edge that ends the load's cycle, so the load keeps the old value.
    load_edge = next_load_edge(cycle + 8);
    write_mask_at(32'h00f0, load_edge, "write on the load edge");
    mask_batches(16'h0f00, 16'h00f0, "write on the load edge");

    // one aclk cycle earlier the load takes the new value
    load_edge = next_load_edge(cycle + 8);
    write_mask_at(32'h000f, load_edge - 2, "write before the load edge");
    mask_batches(16'h000f, 16'h000f, "write before the load edge");

    write_mask(32'h0);
    check_mask_rule("end of test");
    finish_bench(RETARGETS_NONE);
  endtask

  // Every allowance is 0 at THRESHOLD 0, so both arcs are spent and the fallback alone places untargeted work.
  // Each round writes a mask and checks that the given bank, or both, place every task on the open units of the
  // arcs that keep two or more, and reach each of those units.
  task automatic fallback_round(input logic [15:0] mask, input logic [15:0] open_units, input int bank,
                                input string when);
    int elsewhere;
    write_mask({16'h0, mask});
    steps(8);
    ready_task_bank = bank;
    watched.delete();
    for (int count = 0; count < 32; count++) queue_ready_task(-1, random_below(4), 1'b1);
    ready_task_bank = -1;
    wait_tagged(600, when);
    elsewhere = count_tagged_delivered() - count_tagged_in(open_units);
    $display("mask_fallback_unit: %s: %0d untargeted tasks on the open units %h, %0d elsewhere", when,
             count_tagged_in(open_units), open_units, elsewhere);
    if (elsewhere != 0) fail($sformatf("%s: %0d untargeted tasks left the open units %h", when, elsewhere, open_units));
    for (int unit = 0; unit < UNITS; unit++)
      if (open_units[unit] && count_tagged_at(unit) == 0)
        fail($sformatf("%s: the fallback did not go round unit %0d", when, unit));
  endtask

  // Arc 1 is open at units 0 and 3 and arc 0 at unit 13 alone, then arc 1 at unit 3 alone and arc 0 at 12 and 13,
  // then arc 0 at units 5, 12 and 13, where the fallback's start positions pass over masked units 6, 7 and 14.
  task automatic test_mask_fallback_unit();
    watchdog_cycles = 6000;
    write_register(THRESHOLD, 32'h0);
    write_mask(32'hdff6);
    wait_past_snapshot();
    fallback_round(16'hdff6, 16'h0009, -1, "arc 1 open at units 0 and 3");
    fallback_round(16'hcff7, 16'h3000, -1, "arc 1 open at unit 3 alone");
    fallback_round(16'hcfd7, 16'h3020, 0, "arc 0 open at units 5, 12 and 13, bank 0");
    fallback_round(16'hcfd7, 16'h3020, 1, "arc 0 open at units 5, 12 and 13, bank 1");
    wait_drained(600, "end of the fallback cases");
    write_mask(32'h0);
    check_mask_rule("end of test");
    finish_bench(RETARGETS_NONE);
  endtask

  // queues at the threshold but one unit with the given allowance, which then stops with the given queue
  task automatic fill_light_unit(input int threshold, input int light, input int allowance, input int queued,
                                 input string when);
    logic [31:0] snapshot [4];
    int allowances [UNITS];
    logic [31:0] ejections;
    allowances = '{default: 0};
    allowances[light] = allowance;
    read_counter(EJECTIONS, ejections);
    set_allowances(threshold, allowances, when);
    for (int unit = 0; unit < UNITS; unit++) ready_percent[unit] = 0;
    for (int count = 0; count < queued - (threshold - allowance); count++) queue_ready_task(light, 0, 1'b0);
    wait_submissions();
    wait_ejections(longint'(ejections) + 16 * (threshold + 2) - threshold + queued, 600, when);
  endtask

  // THRESHOLD 48 and unit 5 masked, with unit 4 the only live unit of arc 0 and stopped at 48 entries (design
  // review case N1). One flit from bank 0 takes unit 4's allowance behind the targeted tasks that fill it. When it
  // misses unit 4 it must go neither back to unit 4 nor to the masked alternate, unit 5, and must stay in arc 0.
  task automatic test_mask_retarget_skip();
    logic [31:0] first_count;
    logic [31:0] second_count;
    logic [63:0] record;
    watchdog_cycles = 6000;
    write_mask(32'h0020);
    fill_light_unit(48, 4, 8, MISS_QUEUED, "unit 4 alone with allowance in arc 0");
    for (int unit = 0; unit < UNITS; unit++) ready_percent[unit] = unit == 4 ? 0 : 100;
    read_counter(RETARGETS, first_count);
    queue_behind_targeted(4, '{1, 0});
    wait_tagged(200, "the flit that missed unit 4");
    read_counter(RETARGETS, second_count);
    foreach (watched[key]) record = key;
    if (delivery_unit.exists(record))
      $display("mask_retarget_skip: untargeted task delivered to unit %0d, RETARGETS %0d to %0d",
               delivery_unit[record], first_count, second_count);
    if (second_count != first_count + 1)
      fail($sformatf("RETARGETS went from %0d to %0d for one flit that missed unit 4, expected one more", first_count,
                     second_count));
    if (count_tagged_at(5) != 0) fail("the retarget chose the masked alternate, unit 5");
    if (count_tagged_at(4) != 0) fail("the flit that missed the full unit 4 reached it");
    if (count_tagged_in_arc(0) != 1) fail("the retarget left arc 0");
    ready_percent = '{default: 100};
    wait_drained(1000, "end of the skip case");
    check_mask_rule("end of test");
    finish_bench(RETARGETS_SOME);
  endtask

  // STEER_MASK 0x0F07 leaves unit 3 alone open in arc 1 (design review case N3). Once both arcs are spent, no
  // bank falls back to arc 1, and nothing untargeted reaches units 0 to 2 or 8 to 11.
  localparam logic [15:0] ARC1_LONE = 16'h0f07;

  task automatic test_mask_single_open();
    int load_edge;
    watchdog_cycles = 5000;
    write_register(THRESHOLD, 32'd8);
    write_mask({16'h0, ARC1_LONE});
    wait_past_snapshot();

    // allowances of 8 at unit 3 and every unit of arc 0, then as much again for the fallback
    load_edge = next_load_edge(cycle);
    watched.delete();
    for (int count = 0; count < 144; count++) queue_ready_task(-1, random_below(2), 1'b1);
    wait_tagged(load_edge - 20 - cycle, "both arcs spent");
    $display("mask_single_open: %0d untargeted tasks at unit 3, %0d in arc 0, %0d at masked units", count_tagged_at(3),
             count_tagged_in_arc(0), count_tagged_in(ARC1_LONE));
    if (count_tagged_in(ARC1_LONE) != 0)
      fail($sformatf("%0d untargeted tasks reached units 0 to 2 or 8 to 11", count_tagged_in(ARC1_LONE)));
    if (count_tagged_at(3) > 8)
      fail($sformatf("unit 3 took %0d untargeted tasks on an allowance of 8, and arc 1 has no fallback",
                     count_tagged_at(3)));
    wait_drained(600, "end of the lone unit case");
    write_mask(32'h0);
    check_mask_rule("end of test");
    finish_bench(RETARGETS_NONE);
  endtask

  // The same mask with unit 3 taking nothing for 2,000 cycles and full. Untargeted flits for unit 3 have no unit
  // to be retargeted to, so they circle, but only as many as its allowance admitted. We report the worst wait of
  // the targeted tasks around them.
  localparam int STALL_CYCLES = 2000;

  task automatic test_mask_stall();
    int stall_start;
    int stall_end;
    int allowance_sum;
    int targeted_worst;
    int targeted_count;
    int released_edge;
    int target;
    logic [31:0] ejections;
    watchdog_cycles = 9000;
    write_register(THRESHOLD, 32'd8);
    write_mask({16'h0, ARC1_LONE});

    // unit 3 full with targeted tasks just after a load that gave it an allowance of 8
    wait_past_snapshot();
    ready_percent[3] = 0;
    stall_start = cycle;
    read_counter(EJECTIONS, ejections);
    for (int count = 0; count < UNIT_CAPACITY; count++) queue_ready_task(3, 0, 1'b0);
    wait_submissions();
    wait_ejections(longint'(ejections) + UNIT_CAPACITY, 600, "filling unit 3");

    // Mixed work for the rest of the stall. Unit 3 is full at every later snapshot, so only the allowance of the
    // first load can send untargeted flits to it.
    allowance_sum = 8;
    watched.delete();
    while (cycle < stall_start + STALL_CYCLES - 200) begin
      if (submit_queue.size() < 4) begin
        queue_ready_task(-1, random_below(4), 1'b1);
        target = random_below(UNITS - 1);
        queue_ready_task(target >= 3 ? target + 1 : target, random_below(4), 1'b1);
      end
      step();
    end
    wait_submissions();
    step_until(stall_start + STALL_CYCLES);
    stall_end = cycle;
    ready_percent[3] = 100;
    wait_tagged(1200, "after the stall");
    $display("mask_stall: %0d untargeted flits circled for unit 3 during the stall, its allowance admits %0d",
             count_untargeted_in(16'h0008), allowance_sum);
    if (count_untargeted_in(16'h0008) > allowance_sum)
      fail($sformatf("%0d untargeted flits circled for unit 3, beyond its allowance of %0d",
                     count_untargeted_in(16'h0008), allowance_sum));
    if (count_untargeted_in(ARC1_LONE) != 0)
      fail($sformatf("%0d untargeted tasks reached units 0 to 2 or 8 to 11", count_untargeted_in(ARC1_LONE)));
    targeted_worst = 0;
    targeted_count = 0;
    foreach (watched[record]) begin
      if (!record[63] || !wait_of.exists(record)) continue;
      released_edge = delivered_at[record] - wait_of[record];
      if (released_edge < stall_start || released_edge > stall_end) continue;
      targeted_count++;
      if (wait_of[record] > targeted_worst) targeted_worst = wait_of[record];
    end
    $display("mask_stall: worst wait of %0d targeted tasks released during the stall %0d cycles", targeted_count,
             targeted_worst);
    wait_drained(800, "end of the stall case");
    write_mask(32'h0);
    check_mask_rule("end of test");
    finish_bench(RETARGETS_NONE);
  endtask

  // A core reset released on the other aclk phase puts the load edges between aclk edges, so a write can land on
  // the first edge of the load's cycle (design review case N2). The load reads the register, so it takes the write.
  task automatic test_mask_reset_phase();
    int load_edge;
    watchdog_cycles = 6000;
    write_register(THRESHOLD, 32'd8);
    write_mask(32'h00f0);
    core_reset(8 + cycle % 2);
    wait_core_ready(core_release_edge);
    if (core_release_edge % 2 != 0)
      fail($sformatf("case not placed: rst_n first sampled high at edge %0d, an aclk edge", core_release_edge));
    load_edge = next_load_edge(cycle + 8);
    write_mask_at(32'h0f00, load_edge - 1, "write on the first edge of the load's cycle");
    mask_batches(16'h0f00, 16'h0f00, "write on the first edge of the load's cycle");
    write_mask(32'h0);
    check_mask_rule("end of test");
    finish_bench(RETARGETS_NONE);
  endtask

  // Writes in mid-interval at THRESHOLD 0, where the fallback alone places untargeted work: from 0x00F0 as loaded
  // to 0xF000 and back. The fallback follows each write after the lag, and once the load's mask is back in the
  // register the mask rule bars units 4 to 7 again from the lag on. A task is blamed only where its release and
  // its delivery both fall in the span in which a write is in force.
  task automatic remask_stream(input int count, output int write_edge, input logic [15:0] mask);
    for (int index = 0; index < count; index++) queue_ready_task(-1, random_below(4), 1'b1);
    steps(4 * count / 2);
    write_mask({16'h0, mask});
    write_edge = axi_handshake_edge;
  endtask

  task automatic test_mask_remask();
    int first_write;
    int second_write;
    int released_edge;
    int before_first;
    int between;
    int late_first;
    int late_second;
    watchdog_cycles = 5000;
    write_register(THRESHOLD, 32'h0);
    write_mask(32'h00f0);
    wait_past_snapshot();
    valid_percent = 25;
    watched.delete();
    remask_stream(96, first_write, 16'hf000);
    remask_stream(96, second_write, 16'h00f0);
    for (int index = 0; index < 96; index++) queue_ready_task(-1, random_below(4), 1'b1);
    wait_submissions();
    valid_percent = 100;
    wait_tagged(600, "re-masks in mid-interval");
    before_first = 0;
    between = 0;
    late_first = 0;
    late_second = 0;
    foreach (watched[record]) begin
      if (!wait_of.exists(record)) continue;
      released_edge = delivered_at[record] - wait_of[record];
      if (delivered_at[record] < first_write && delivery_unit[record] >= 12) before_first++;
      if (delivered_at[record] > first_write && delivered_at[record] < second_write && delivery_unit[record] inside {[4:7]})
        between++;
      if (released_edge >= first_write + MASK_LAG && delivered_at[record] <= second_write + MASK_LAG &&
          delivery_unit[record] >= 12) begin
        late_first++;
        $display("mask_remask: task %h released at edge %0d reached unit %0d at edge %0d", record, released_edge,
                 delivery_unit[record], delivered_at[record]);
      end
      if (released_edge >= second_write + MASK_LAG && delivery_unit[record] inside {[4:7]}) begin
        late_second++;
        $display("mask_remask: task %h released at edge %0d reached unit %0d at edge %0d", record, released_edge,
                 delivery_unit[record], delivered_at[record]);
      end
    end
    $display("mask_remask: writes at edges %0d and %0d, %0d tasks at units 12 to 15 before the first, %0d at 4 to 7 %s",
             first_write, second_write, before_first, between, "between them");
    if (before_first == 0 || between == 0)
      fail("case not placed: the fallback did not use the units that each write masks");
    if (late_first != 0)
      fail($sformatf("%0d untargeted tasks released from the lag after the write of F000 reached units 12 to 15",
                     late_first));
    if (late_second != 0)
      fail($sformatf("%0d untargeted tasks released from the lag after the re-mask reached units 4 to 7", late_second));
    wait_drained(600, "end of the re-mask case");
    write_mask(32'h0);
    check_mask_rule("end of test");
    finish_bench(RETARGETS_NONE);
  endtask

  // Sustained work with STEER_MASK 0x0011, one unit of each arc. Each burst drains the preloaded tables, half of
  // whose consumers are untargeted, across an allowance load, and the two bursts fall in different sampling
  // intervals. The figures are taken over both windows together.
  task automatic masked_burst(output real injection_rate, output real decrement_rate, output int window_start);
    int load_edge;
    untargeted_percent = MASKED_UNTARGETED_PERCENT;
    preload_pairs(0, 256, 0, 1);
    preload_pairs(1, 256, 1, 0);
    wait_submissions();
    load_edge = next_load_edge(cycle + 160);
    step_until(load_edge - 160);
    spread_completions();
    wait_first_completion();
    steps(30);
    window_start = cycle;
    measure_two_rates(400, injection_rate, decrement_rate);
    if (load_edge < window_start || load_edge > cycle)
      fail($sformatf("case not placed: load at edge %0d outside the window from edge %0d to %0d", load_edge,
                     window_start, cycle));
    wait_drained(2000, "masked burst");
    untargeted_percent = 0;
  endtask

  localparam int MASKED_UNTARGETED_PERCENT = 50;

  task automatic test_mask_sustained();
    real injection_rate [2];
    real decrement_rate [2];
    int window_start [2];
    watchdog_cycles = 9000;
    write_mask(32'h0011);
    wait_past_snapshot();
    for (int burst = 0; burst < 2; burst++) begin
      masked_burst(injection_rate[burst], decrement_rate[burst], window_start[burst]);
      $display("mask_sustained: burst %0d from edge %0d, %0.3f injections and %0.3f decrements a cycle", burst,
               window_start[burst], injection_rate[burst], decrement_rate[burst]);
    end
    if (next_load_edge(window_start[0]) == next_load_edge(window_start[1]))
      fail("case not placed: both bursts in one sampling interval");
    $display("FIGURE masked_injections_per_cycle %0.3f", (injection_rate[0] + injection_rate[1]) / 2.0);
    $display("FIGURE masked_decrements_per_cycle %0.3f", (decrement_rate[0] + decrement_rate[1]) / 2.0);
    if (count_untargeted_in(16'h0011) != 0)
      fail($sformatf("%0d untargeted tasks reached units 0 and 4", count_untargeted_in(16'h0011)));
    write_mask(32'h0);
    check_mask_rule("end of test");
    finish_bench(RETARGETS_NONE);
  endtask

  // Resets sampled low on one edge. An AXI request raised at the first edge after aresetn rises may not see a
  // ready before B + 3 and is handshaken at B + 4, and its response follows. A read waiting through a core reset
  // of one edge may not see a ready before the first aclk edge after Q + 67.
  task automatic one_edge_axi_request(input bit write, input logic [31:0] data, input logic [31:0] wanted);
    string kind;
    int a_edge;
    int b_edge;
    int handshake_edge;
    int response_edge;
    int edge_number;
    bit early;
    kind = write ? "write" : "read";
    axi_monitor_on = 1'b0;
    aclk_drive();
    aresetn = 1'b0;
    a_edge = cycle + 2;
    aclk_drive();
    aresetn = 1'b1;
    b_edge = cycle + 2;
    aclk_drive();
    axi_awvalid = write;
    axi_wvalid = write;
    axi_awaddr = THRESHOLD;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_bready = 1'b1;
    axi_arvalid = !write;
    axi_araddr = THRESHOLD;
    axi_rready = 1'b1;
    handshake_edge = 0;
    response_edge = 0;
    early = 1'b0;
    for (int count = 1; count <= 12 && response_edge == 0; count++) begin
      aclk_sample();
      edge_number = cycle + 1;
      if (handshake_edge == 0) begin
        if ((axi_awready || axi_wready || axi_arready) && edge_number <= b_edge + 6 && !early) begin
          early = 1'b1;
          fail($sformatf("aresetn low at aclk edge %0d only: %s ready high at B + %0d (edge %0d), none may rise before B + 3",
                         a_edge, kind, (edge_number - b_edge) / 2, edge_number));
        end
        if (write ? axi_awready && axi_wready : axi_arready) handshake_edge = edge_number;
      end else if (write ? axi_bvalid : axi_rvalid) begin
        response_edge = edge_number;
        if (write && axi_bresp != OKAY) fail($sformatf("%s after a reset of one edge answered %b", kind, axi_bresp));
        if (!write && (axi_rresp != OKAY || axi_rdata != wanted))
          fail($sformatf("%s after a reset of one edge returned %h (%b), expected %h", kind, axi_rdata, axi_rresp,
                         wanted));
      end
      aclk_drive();
      if (handshake_edge != 0) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    $display("reset_one_edge: aresetn low at edge %0d only, B at edge %0d, %s raised at B + 1, handshake at edge %0d, %s %0d",
             a_edge, b_edge, kind, handshake_edge, "response (0 for none) at edge", response_edge);
    if (handshake_edge == 0) fail($sformatf("%s raised after a reset of one edge not taken by B + 12", kind));
    else if (handshake_edge != b_edge + 8)
      fail($sformatf("%s raised after a reset of one edge handshaken at B + %0d (edge %0d), expected B + 4", kind,
                     (handshake_edge - b_edge) / 2, handshake_edge));
    if (handshake_edge != 0 && response_edge != handshake_edge + 2)
      fail($sformatf("%s handshaken at edge %0d after a reset of one edge: %s", kind, handshake_edge,
                     response_edge == 0 ? "no response" : $sformatf("response at edge %0d", response_edge)));
    steps(4);
    axi_monitor_on = 1'b1;
  endtask

  // rst_n low at E only, with E between aclk edges (phase 0) or on one (phase 1), and a read raised at once
  task automatic one_edge_core_reset(input int phase, input logic [31:0] threshold);
    int open_edge;
    int handshake_edge;
    int response_edge;
    int edge_number;
    bit early;
    write_register(THRESHOLD, threshold);
    steps(4);
    while ((cycle + 2) % 2 != phase) step();
    core_reset(1);
    open_edge = core_release_edge + 68;
    if (open_edge % 2 == 0) open_edge++;
    axi_arvalid = 1'b1;
    axi_araddr = THRESHOLD;
    axi_rready = 1'b1;
    handshake_edge = 0;
    response_edge = 0;
    early = 1'b0;
    while (response_edge == 0 && cycle < core_release_edge + 90) begin
      aclk_sample();
      edge_number = cycle + 1;
      if (handshake_edge == 0) begin
        if ((axi_awready || axi_wready || axi_arready) && edge_number <= open_edge && !early) begin
          early = 1'b1;
          fail($sformatf("rst_n low at edge %0d only: AXI ready high at edge %0d, none may rise before edge %0d %s",
                         core_reset_edge, edge_number, open_edge, "(the first aclk edge after Q + 67)"));
        end
        if (axi_arready) handshake_edge = edge_number;
      end else if (axi_rvalid) begin
        response_edge = edge_number;
        if (axi_rresp != OKAY || axi_rdata != threshold)
          fail($sformatf("read across a core reset of one edge returned %h (%b), THRESHOLD holds %h", axi_rdata,
                         axi_rresp, threshold));
      end
      aclk_drive();
      if (handshake_edge != 0) axi_arvalid = 1'b0;
    end
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    $display("reset_one_edge: rst_n low at edge %0d only (phase %0d), read handshaken at edge %0d, Q + %0d",
             core_reset_edge, phase, handshake_edge, handshake_edge - core_release_edge);
    if (handshake_edge == 0 || response_edge == 0)
      fail($sformatf("read waiting through a core reset of one edge not answered by edge %0d", cycle));
    else if (handshake_edge > core_release_edge + 72)
      fail($sformatf("read waiting through a core reset of one edge taken at edge %0d, Q + %0d, later than Q + 72",
                     handshake_edge, handshake_edge - core_release_edge));
    wait_core_ready(core_release_edge);
  endtask

  task automatic test_reset_one_edge();
    watchdog_cycles = 3000;
    write_register(THRESHOLD, 32'h21);
    one_edge_axi_request(1'b1, 32'h15, 32'h0);
    expect_register(THRESHOLD, 32'h15, "write taken after a reset of one edge");
    write_register(THRESHOLD, 32'h21);
    one_edge_axi_request(1'b0, 32'h0, THRESHOLD_RESET);
    for (int phase = 0; phase < 2; phase++) one_edge_core_reset(phase, 32'h22 + 32'(phase));
    finish_bench(RETARGETS_NONE);
  endtask

  // Power-up with the core released first: rst_n low on two clk edges, aresetn on five aclk edges from the next
  // aclk edge. The simulator's start state is not the registers' power-up state, so values written before both
  // resets stand in for it. The first allowance load comes before the AXI reset has acted and must still give
  // every unit the reset THRESHOLD of 48, so 192 cost-3 tasks from one bank reach exactly 12 at each.
  task automatic test_powerup_allowance();
    int allowance [UNITS];
    watchdog_cycles = 4000;
    write_register(CONTROL, 32'h0);
    write_register(THRESHOLD, 32'h7f);
    write_mask(32'h00ff);
    if (cycle % 2 != 0) step();
    axi_monitor_on = 1'b0;
    fork
      core_reset(2);
      begin
        step();
        aresetn = 1'b0;
        axi_reset_edge = cycle + 2;
        steps(10);
        aresetn = 1'b1;
        axi_release_edge = cycle + 2;
      end
    join
    mask_value = 16'h0;
    mask_write_edge.push_back(axi_reset_edge);
    mask_write_value.push_back(16'h0);
    $display("powerup_allowance: rst_n low at edges %0d and %0d, aresetn from edge %0d to %0d", core_reset_edge,
             core_release_edge - 1, axi_reset_edge, axi_release_edge - 2);
    if (axi_reset_edge != core_reset_edge + 1 || axi_release_edge <= core_release_edge)
      fail("case not placed: the AXI reset does not start one edge after the core's and end after it");
    wait_core_ready(core_release_edge);
    axi_monitor_on = 1'b1;
    if (cycle > core_release_edge + 3 + 1024 - 400) fail("case not placed: too close to the second snapshot");
    steer_batch(0, 16 * 12, 3, "192 cost-3 tasks after power-up");
    allowance = '{default: 48};
    expect_exact(allowance, 3, "192 cost-3 tasks after power-up");
    expect_register(CONTROL, CONTROL_RESET, "CONTROL after power-up");
    expect_register(THRESHOLD, THRESHOLD_RESET, "THRESHOLD after power-up");
    expect_mask("STEER_MASK after power-up");
    finish_bench(RETARGETS_NONE);
  endtask

  // Within the arc that a bank picks, the round-robin over the units with allowance gives each unit its turn, so
  // the counts of an arc's units may differ only by what a partial round leaves. We allow one for each bank.
  localparam int SPREAD_LIMIT = 2;

  function automatic void check_spread(string when);
    int count;
    int least;
    int most;
    string counts;
    string units;
    for (int arc = 0; arc < 2; arc++) begin
      least = 1 << 30;
      most = 0;
      counts = "";
      if (arc == 0) units = "4 to 7 and 12 to 15";
      else units = "0 to 3 and 8 to 11";
      for (int index = 0; index < 8; index++) begin
        count = count_tagged_at(arc_unit(arc, index));
        counts = $sformatf("%s %0d", counts, count);
        if (count < least) least = count;
        if (count > most) most = count;
      end
      $display("untargeted_spread: %s: arc %0d units %s received%s", when, arc, units, counts);
      if (most - least > SPREAD_LIMIT)
        fail($sformatf("%s: arc %0d units %s received%s untargeted tasks, a spread of %0d, more than %0d", when, arc,
                       units, counts, most - least, SPREAD_LIMIT));
    end
  endfunction

  task automatic test_untargeted_spread();
    int load_edge;
    int slot;
    int producer;
    int consumers [4];
    logic [63:0] record;
    watchdog_cycles = 4000;

    // one bank, 64 cost-0 tasks back to back from the cycle after the allowance load
    wait_past_snapshot();
    load_edge = next_load_edge(cycle);
    step_until(load_edge);
    ready_task_bank = 0;
    watched.delete();
    for (int count = 0; count < 64; count++) queue_ready_task(-1, 0, 1'b1);
    ready_task_bank = -1;
    wait_tagged(600, "one bank");
    check_spread("one bank");

    // 32 tasks at count 1 in each bank, four to a context, released by 16 completions on one edge
    watched.delete();
    for (int bank = 0; bank < 2; bank++)
      for (int index = 0; index < 8; index++) begin
        for (int consumer = 0; consumer < 4; consumer++) begin
          slot = free_slots[bank].pop_front();
          record = make_record(bank, slot, -1, 0);
          queue_task(bank, slot, record, 1);
          watched[record] = 1;
          consumers[consumer] = slot;
        end
        producer = random_below(1024);
        claim_context(bank, index);
        queue_context(bank, index, context_word(producer, consumers[0], consumers[1], consumers[2], consumers[3], 4));
        preloaded.push_back('{bank, index, producer});
      end
    wait_submissions();
    load_edge = next_load_edge(cycle);
    foreach (preloaded[position])
      queue_completion(position, completion_word(preloaded[position].bank, preloaded[position].index,
                                                 preloaded[position].producer), load_edge + 1);
    preloaded.delete();
    wait_tagged(load_edge + 600 - cycle, "both banks");
    check_spread("both banks");
    finish_bench(RETARGETS_NONE);
  endtask

  // STEER_MASK 0x0F07 leaves unit 3 alone unmasked in arc 1. With unit 3 stalled and full, and arc 0 stalled at
  // its threshold, untargeted work may not hold arc 1's targeted work for units 0 to 2 and 8 to 11.
  localparam int LONE_STALL_BOUND = 600;
  localparam int LONE_MASKED_UNITS [7] = '{0, 1, 2, 8, 9, 10, 11};

  task automatic test_mask_lone_stall();
    logic [31:0] snapshot [4];
    logic [31:0] ejections;
    watchdog_cycles = 7000;
    write_register(THRESHOLD, 32'd48);
    write_mask({16'h0, ARC1_LONE});

    // unit 3 empty and every other unit at 48 or more at a snapshot
    ready_percent = '{default: 0};
    for (int count = 0; count < 50; count++)
      for (int unit = 0; unit < UNITS; unit++)
        if (unit != 3) queue_ready_task(unit, 0, 1'b0);
    wait_submissions();
    snapshot = '{32'h00303030, 32'h30303030, 32'h30303030, 32'h30303030};
    wait_snapshot(snapshot, 2200, "unit 3 empty, the rest at 48");

    // units 0 to 2 and 8 to 11 take tasks again, and unit 3 stops and fills with targeted work
    for (int unit = 0; unit < UNITS; unit++) ready_percent[unit] = ARC1_LONE[unit] ? 100 : 0;
    read_counter(EJECTIONS, ejections);
    for (int count = 0; count < UNIT_CAPACITY; count++) queue_ready_task(3, 0, 1'b0);
    wait_submissions();
    wait_ejections(longint'(ejections) + UNIT_CAPACITY, 600, "filling unit 3");

    // 24 untargeted tasks from alternate banks, then targeted work for the masked units of arc 1
    for (int count = 0; count < 24; count++) begin
      ready_task_bank = count % 2;
      queue_ready_task(-1, 0, 1'b0);
    end
    ready_task_bank = -1;
    steps(200);
    watched.delete();
    for (int count = 0; count < 14; count++) queue_ready_task(LONE_MASKED_UNITS[count % 7], 0, 1'b1);
    wait_tagged(LONE_STALL_BOUND, "targeted work for units 0 to 2 and 8 to 11 while unit 3 is stalled");
    $display("mask_lone_stall: %0d of %0d targeted tasks delivered while unit 3 was stalled",
             count_tagged_delivered(), watched.size());
    if (count_untargeted_in(ARC1_LONE) != 0)
      fail($sformatf("%0d untargeted tasks reached units 0 to 2 or 8 to 11", count_untargeted_in(ARC1_LONE)));
    ready_percent = '{default: 100};
    wait_drained(2000, "end of the lone stall case");
    check_mask_rule("end of test");
    finish_bench(RETARGETS_NONE);
  endtask

  // The allowance load at q + 4 after a core reset alone reads THRESHOLD and STEER_MASK as they stand, so a case can
  // set the allowances without waiting for a snapshot.
  task automatic load_after_core_reset(input logic [31:0] threshold, input logic [15:0] mask);
    write_register(THRESHOLD, threshold);
    write_mask({16'h0, mask});
    core_reset(8);
    wait_core_ready(core_release_edge);
  endtask

  // One untargeted task from the given bank, delivered before the next is placed
  task automatic place_one(input int bank, input int unit, input string when);
    watched.delete();
    ready_task_bank = bank;
    queue_ready_task(-1, 0, 1'b1);
    ready_task_bank = -1;
    wait_tagged(RETARGET_BOUND + 60, when);
    if (count_tagged_at(unit) != 1) fail($sformatf("%s: the task did not reach unit %0d", when, unit));
  endtask

  // With no allowance, a flit that misses the unit at bank 0's position must be retargeted to the next open unit
  // after it, which these masks put where that position plus one is masked. Arc 0 is open at units 5 and 12
  // (positions 1 and 4) and arc 1 at units 0 and 8 (positions 0 and 4), each with the other arc masked whole so that
  // every record takes the open arc. Bank 0 first takes unit 5 and unit 0, which leaves its positions at 2 in arc 0,
  // two masked positions before unit 12, and at 1 in arc 1, where the open unit after unit 8 wraps round to unit 0.
  // Bank 1 takes unit 5 too, so that its next offer in arc 0 is unit 12. Units 12 and 8 then stop at 48 entries,
  // and bank 1's next task in each arc takes its unit behind the targeted tasks that fill it, so it misses.
  localparam logic [15:0] ARC0_OPEN_5_12 = 16'hefdf;
  localparam logic [15:0] ARC1_OPEN_0_8 = 16'hfefe;

  // A full unit is offered only in an arc with every unit unmasked, so the second candidate also gets a round in
  // each arc with the other arc masked whole. Bank 0 takes in the arc from the given position until it stands at
  // position 5 beside bank 1, and the unit there is filled. Bank 1's next task misses it and must take the unit at
  // position 6.
  task automatic second_candidate_round(input int arc, input int position);
    logic [31:0] ejections;
    int full_unit;
    full_unit = arc_unit(arc, 5);
    write_mask(arc == 0 ? 32'h0f0f : 32'hf0f0);
    steps(8);
    for (int walk = position; walk < 5; walk++)
      place_one(0, arc_unit(arc, walk), $sformatf("bank 0 at position %0d of arc %0d", walk, arc));
    ready_percent[full_unit] = 0;
    read_counter(EJECTIONS, ejections);
    for (int count = 0; count < UNIT_CAPACITY; count++) queue_ready_task(full_unit, 0, 1'b0);
    wait_submissions();
    wait_ejections(longint'(ejections) + UNIT_CAPACITY, 600, $sformatf("filling unit %0d", full_unit));
    place_one(1, arc_unit(arc, 6), $sformatf("the flit that missed unit %0d", full_unit));
    ready_percent[full_unit] = 100;
  endtask

  // In an arc with a masked unit and nothing live, the second candidate is read only if the unit at bank 0's
  // position has room again when the flit that missed it is back at the injector. Both banks take unit 10, which
  // leaves them at position 7, and arc 1 is then opened at units 11 and 3 alone (positions 7 and 3). Unit 11 stops
  // at 48 entries, and bank 1's flit, placed on it behind 16 targeted tasks, misses it. That flit is the 17th that
  // the injector takes after the enable at edge E, so it passes unit 11 at E + 18 and is back at the injector at
  // E + 35. Unit 11 takes its first task at E + 19 and its queue drains one a cycle from three edges later, so with
  // the flit counted it is below 56 a few cycles before the flit returns. Any first take from E + 16 to E + 21
  // works. An earlier one lets the flit in, and a later one leaves unit 3 as bank 0's offer. The flit must take the
  // second candidate, unit 3, four positions after unit 11, and bank 0 must still stand at unit 11, which a
  // retarget to its offer would have moved past unit 3.
  localparam logic [15:0] ARC1_OPEN_10_11 = 16'hf3ff;
  localparam logic [15:0] ARC1_OPEN_3_11 = 16'hf7f7;
  localparam logic [15:0] ARC1_OPEN_3_8_11 = 16'hf6f7;
  localparam int SECOND_FIRST_TAKE = 19;

  task automatic masked_second_round();
    int enable_edge;
    int first_take;
    write_mask({16'h0, ARC1_OPEN_10_11});
    steps(8);
    place_one(0, 10, "bank 0 at position 6 of arc 1");
    place_one(1, 10, "bank 1 at position 6 of arc 1");
    write_mask({16'h0, ARC1_OPEN_3_11});
    steps(8);
    hold_unit_at(11, MISS_QUEUED, "unit 11 at 48 entries");

    // unit 11 let go just after the miss
    queue_behind_targeted(11, '{0, 1});
    enable_edge = axi_handshake_edge;
    step_until(enable_edge + SECOND_FIRST_TAKE - 1);
    ready_percent[11] = 100;
    wait_tagged(RETARGET_BOUND + 60, "the flit that missed unit 11");
    if (count_tagged_at(3) != 1) fail("the flit that missed unit 11 did not reach unit 3");
    wait_drained(600, "unit 11 released");
    first_take = 0;
    foreach (delivery_unit[record])
      if (delivery_unit[record] == 11 && delivered_at[record] > enable_edge &&
          (first_take == 0 || delivered_at[record] < first_take))
        first_take = delivered_at[record];
    if (first_take != enable_edge + SECOND_FIRST_TAKE)
      fail($sformatf("unit 11 took its first task at edge %0d, %0d after the enable, expected %0d", first_take,
                     first_take - enable_edge, SECOND_FIRST_TAKE));

    // bank 0 still at position 7
    write_mask({16'h0, ARC1_OPEN_3_8_11});
    steps(8);
    place_one(0, 11, "bank 0 after the flit that missed unit 11 took unit 3");
  endtask

  task automatic test_mask_retarget_second();
    logic [31:0] ejections;
    logic [31:0] first_count;
    logic [31:0] second_count;
    watchdog_cycles = 4000;
    load_after_core_reset(32'h0, ARC0_OPEN_5_12);
    place_one(0, 5, "bank 0 in arc 0");
    place_one(1, 5, "bank 1 in arc 0");
    write_mask({16'h0, ARC1_OPEN_0_8});
    steps(8);
    place_one(0, 0, "bank 0 in arc 1");

    // units 12 and 8 stopped at 48 entries
    ready_percent[12] = 0;
    ready_percent[8] = 0;
    read_counter(EJECTIONS, ejections);
    for (int count = 0; count < MISS_QUEUED + 2; count++) begin
      queue_ready_task(12, 0, 1'b0);
      queue_ready_task(8, 0, 1'b0);
    end
    wait_submissions();
    wait_ejections(longint'(ejections) + 2 * (MISS_QUEUED + 2), 600, "units 12 and 8 at 48 entries");

    // one miss in each arc
    read_counter(RETARGETS, first_count);
    write_mask({16'h0, ARC0_OPEN_5_12});
    steps(8);
    queue_behind_targeted(12, '{0, 1});
    wait_tagged(RETARGET_BOUND + 60, "the flit that missed unit 12");
    if (count_tagged_at(5) != 1) fail("the flit that missed unit 12 did not reach unit 5");
    write_mask({16'h0, ARC1_OPEN_0_8});
    steps(8);
    queue_behind_targeted(8, '{0, 1});
    wait_tagged(RETARGET_BOUND + 60, "the flit that missed unit 8");
    if (count_tagged_at(0) != 1) fail("the flit that missed unit 8 did not reach unit 0");
    read_counter(RETARGETS, second_count);
    $display("mask_retarget_second: flits that missed units 12 and 8 retargeted, RETARGETS %0d to %0d", first_count,
             second_count);
    if (second_count != first_count + 2)
      fail($sformatf("RETARGETS went from %0d to %0d for two flits that missed, expected two more", first_count,
                     second_count));
    ready_percent = '{default: 100};
    wait_drained(600, "units 12 and 8 released");

    // each arc unmasked whole, bank 0 at position 2 of arc 0 and 1 of arc 1
    read_counter(RETARGETS, first_count);
    second_candidate_round(0, 2);
    second_candidate_round(1, 1);
    read_counter(RETARGETS, second_count);
    $display("mask_retarget_second: flits that missed units 13 and 9 retargeted, RETARGETS %0d to %0d", first_count,
             second_count);
    if (second_count != first_count + 2)
      fail($sformatf("RETARGETS went from %0d to %0d for two flits that missed in unmasked arcs, expected two more",
                     first_count, second_count));
    wait_drained(600, "end of the second candidate case");

    // arc 1 open at units 11 and 3 alone
    read_counter(RETARGETS, first_count);
    masked_second_round();
    read_counter(RETARGETS, second_count);
    $display("mask_retarget_second: flit that missed unit 11 in arc 1 open at units 11 and 3, RETARGETS %0d to %0d",
             first_count, second_count);
    if (second_count != first_count + 1)
      fail($sformatf("RETARGETS went from %0d to %0d for the flit that missed unit 11, expected one more",
                     first_count, second_count));
    wait_drained(600, "end of the masked second candidate round");
    write_mask(32'h0);
    check_mask_rule("end of test");
    finish_bench(RETARGETS_SOME);
  endtask

  // STEER_MASK 0x7FF7 leaves units 3 and 15 alone open in their arcs, each with an allowance of 16 from the load.
  // Neither unit takes tasks. Unit 15 holds 56 entries, so arc 0 is closed, and unit 3 holds 55, so one untargeted
  // task reaches it. At 56 arc 1 closes too, and two more wait in the pending map until the units drain.
  task automatic test_mask_nearly_full();
    logic [31:0] ejections;
    logic [31:0] value;
    logic [63:0] first;
    watchdog_cycles = 3000;
    load_after_core_reset(32'd16, 16'h7ff7);
    ready_percent[3] = 0;
    ready_percent[15] = 0;
    read_counter(EJECTIONS, ejections);
    for (int count = 0; count < 58; count++) begin
      queue_ready_task(15, 0, 1'b0);
      if (count < 57) queue_ready_task(3, 0, 1'b0);
    end
    wait_submissions();
    wait_ejections(longint'(ejections) + 115, 600, "unit 15 at 56 entries and unit 3 at 55");
    watched.delete();
    ready_task_bank = 0;
    queue_ready_task(-1, 0, 1'b1);
    foreach (watched[record]) first = record;
    wait_submissions();
    wait_ejections(longint'(ejections) + 116, 200, "one untargeted task at 55 entries");
    queue_ready_task(-1, 0, 1'b1);
    queue_ready_task(-1, 0, 1'b1);
    ready_task_bank = -1;
    wait_submissions();
    steps(100);
    read_counter(EJECTIONS, value);
    $display("mask_nearly_full: %0d ejections with units 3 and 15 at 56 entries, %0d expected", value - ejections, 116);
    if (value != ejections + 116)
      fail($sformatf("%0d untargeted tasks reached units 3 and 15 at 56 entries, where their arcs take none",
                     value - ejections - 116));
    ready_percent = '{default: 100};
    wait_tagged(300, "untargeted tasks once units 3 and 15 drain");
    if (count_tagged_in(16'h8008) != 3)
      fail($sformatf("%0d of 3 untargeted tasks reached units 3 and 15", count_tagged_in(16'h8008)));
    if (!delivery_unit.exists(first) || delivery_unit[first] != 3)
      fail("the untargeted task placed while unit 15 held 56 entries did not reach unit 3");
    wait_drained(600, "end of the nearly full case");
    write_mask(32'h0);
    check_mask_rule("end of test");
    finish_bench(RETARGETS_NONE);
  endtask

  // STEER_MASK 0xFFF6 leaves units 0 and 3 alone open in arc 1 and masks arc 0 whole. In each round one of the two
  // is the only live unit at a snapshot and stops at 48 entries. Eight untargeted flits, four from each bank, take
  // its allowance behind the targeted tasks that fill it, so they miss and are retargeted back to back to the other,
  // which ejects them. Once both are empty, the next load gives each an allowance and arc 1 must take the untargeted
  // records again. A count on the way that ends below the true one wraps and shows both units nearly full, which
  // would close the arc for good. We keep to eight flits a round, so that a count that missed every one of them
  // still ends at 56 or more and closes the arc at empty units. Eight is also the most that fit, since the last one
  // brings the stopped unit to 56 and the banks' queues then hold 12 records each.
  localparam logic [15:0] ARC1_OPEN_0_3 = 16'hfff6;

  task automatic retarget_count_round(input int full_unit, input int other_unit, input string when);
    logic [31:0] first_count;
    logic [31:0] second_count;
    fill_light_unit(20, full_unit, 16, MISS_QUEUED, when);
    for (int unit = 0; unit < UNITS; unit++) ready_percent[unit] = unit == full_unit ? 0 : 100;
    read_counter(RETARGETS, first_count);
    queue_behind_targeted(full_unit, '{4, 4});
    wait_tagged(RETARGET_BOUND + 100, when);
    read_counter(RETARGETS, second_count);
    $display("mask_retarget_count: %s: %0d untargeted tasks at unit %0d, RETARGETS %0d to %0d", when,
             count_tagged_at(other_unit), other_unit, first_count, second_count);
    if (count_tagged_at(other_unit) != 8)
      fail($sformatf("%s: %0d of 8 flits that missed unit %0d retargeted to unit %0d", when,
                     count_tagged_at(other_unit), full_unit, other_unit));
    if (second_count != first_count + 8)
      fail($sformatf("%s: RETARGETS went from %0d to %0d, expected one more for each of 8 flits", when, first_count,
                     second_count));
    ready_percent = '{default: 100};
    wait_drained(1000, when);
  endtask

  // In the rounds below, each arc has one unit stopped, and every other unit but the unit under test is masked.
  // The stopped unit of the other arc is full and alone unmasked there, so that arc is closed only if that unit is
  // seen nearly full. The one in the arc under test is brought to 48 entries, and flits placed on it by allowance
  // behind the targeted tasks that fill it miss it and are retargeted to the unit under test, which ejects them.
  // Its count on the way must then be back at 0, so that the arc, whose stopped unit is full again, stays open to
  // untargeted records. Six flits a round, three from each bank, back to back, put four or more on their way to a
  // unit two hops or more past the injector, and a count that lost up to eight still ends at 56 or more. At units
  // 4 and 11, one hop past their injectors, no more than two are on their way at once. Units 0 and 4 are the
  // stopped units of their arcs for seven rounds each, and every unit closes the other arc in one round.
  localparam int RETARGET_OPEN_ORDER [UNITS] = '{1, 2, 3, 8, 9, 10, 11, 5, 6, 7, 12, 13, 14, 15, 0, 4};
  localparam int RETARGET_MISSED [UNITS] = '{0, 0, 0, 0, 0, 0, 0, 4, 4, 4, 4, 4, 4, 4, 1, 5};
  localparam int RETARGET_CLOSING [UNITS] = '{5, 6, 7, 12, 13, 14, 15, 1, 2, 3, 8, 9, 10, 11, 4, 0};
  localparam int RETARGET_OPEN_FLITS = 6;

  task automatic retarget_open_round(input int unit, input int missed, input int closing);
    logic [15:0] load_mask;
    logic [31:0] first_count;
    logic [31:0] second_count;
    string when;
    when = $sformatf("flits that missed unit %0d retargeted to unit %0d", missed, unit);

    // every other unit running
    for (int other = 0; other < UNITS; other++)
      if (other != missed && other != closing) ready_percent[other] = 100;
    hold_unit_at(closing, UNIT_CAPACITY - 2, $sformatf("unit %0d full", closing));
    hold_unit_at(missed, MISS_QUEUED, when);
    load_mask = ~((16'h1 << missed) | (16'h1 << closing));
    write_mask({16'h0, load_mask});
    wait_past_snapshot();
    write_mask({16'h0, load_mask & ~(16'h1 << unit)});
    steps(8);

    // flits on the lone live unit
    read_counter(RETARGETS, first_count);
    queue_behind_targeted(missed, '{RETARGET_OPEN_FLITS / 2, RETARGET_OPEN_FLITS / 2});
    wait_tagged(RETARGET_BOUND + 100, when);
    read_counter(RETARGETS, second_count);
    $display("mask_retarget_count: %s: %0d untargeted tasks at unit %0d, RETARGETS %0d to %0d", when,
             count_tagged_at(unit), unit, first_count, second_count);
    if (count_tagged_at(unit) != RETARGET_OPEN_FLITS || second_count != first_count + RETARGET_OPEN_FLITS)
      fail($sformatf("%s: %0d of %0d flits reached the unit, RETARGETS went from %0d to %0d", when,
                     count_tagged_at(unit), RETARGET_OPEN_FLITS, first_count, second_count));

    // arc still open
    steps(8);
    place_one(0, unit, $sformatf("unit %0d empty after the retargets, units %0d and %0d full", unit, missed,
                                 closing));
  endtask

  task automatic test_mask_retarget_count();
    int allowances [UNITS];
    watchdog_cycles = 8000;
    write_mask({16'h0, ARC1_OPEN_0_3});
    for (int round = 0; round < 2; round++)
      retarget_count_round(round == 0 ? 3 : 0, round == 0 ? 0 : 3,
                           $sformatf("flits that missed unit %0d", round == 0 ? 3 : 0));

    // both units empty at THRESHOLD 8
    write_register(THRESHOLD, 32'd8);
    wait_past_snapshot();
    expect_snapshot(0, -1, "every unit empty after the retargets");
    allowances = '{default: 0};
    allowances[0] = 8;
    allowances[3] = 8;
    steer_batch(0, 16, 0, "allowances of units 0 and 3 after the retargets");
    $display("mask_retarget_count: %0d untargeted tasks at unit 0 and %0d at unit 3 after the load",
             count_tagged_at(0), count_tagged_at(3));
    expect_exact(allowances, 0, "allowances of units 0 and 3 after the retargets");

    // every unit in turn, the others of its arc masked or stopped
    watchdog_cycles = 8000 + UNITS * 1400;
    write_register(THRESHOLD, 32'd127);
    for (int index = 0; index < UNITS; index++) begin
      retarget_open_round(RETARGET_OPEN_ORDER[index], RETARGET_MISSED[index], RETARGET_CLOSING[index]);
      if (failures != 0) break;
    end
    ready_percent = '{default: 100};
    wait_drained(1000, "missed units released");
    write_mask(32'h0);
    check_mask_rule("end of test");
    finish_bench(RETARGETS_SOME);
  endtask

  // The load after a core reset with one arc masked gives allowances to the other alone, and the register is then
  // cleared. The spent arc has every unit open, so it takes no refill. Completions release untargeted tasks in
  // bank 0 and as many tasks targeted at the other arc in bank 1 back to back, so bank 0's queue for the other arc
  // holds records while its queue for the spent arc is empty. Its injector takes from both banks in turn, so that
  // queue grows to about half the tasks, and four tasks for every three of its entries (16 at READY_DEPTH 24) never
  // fill it. Every untargeted task must take the other arc's allowance. Each arc is spent in turn.
  localparam int REFILL_CONTEXTS = QUEUE_DEPTH / 3;

  task automatic refill_round(input int spent_arc);
    int slot;
    int producer;
    int consumers [4];
    logic [63:0] record;
    load_after_core_reset(THRESHOLD_RESET, spent_arc == 0 ? 16'hf0f0 : 16'h0f0f);
    write_mask(32'h0);
    watched.delete();
    for (int bank = 0; bank < 2; bank++)
      for (int index = 0; index < REFILL_CONTEXTS; index++) begin
        for (int consumer = 0; consumer < 4; consumer++) begin
          slot = free_slots[bank].pop_front();
          record = make_record(bank, slot, bank == 0 ? -1 : arc_unit(1 - spent_arc, index + consumer), 0);
          queue_task(bank, slot, record, 1);
          if (bank == 0) watched[record] = 1;
          consumers[consumer] = slot;
        end
        producer = random_below(1024);
        claim_context(bank, index);
        queue_context(bank, index, context_word(producer, consumers[0], consumers[1], consumers[2], consumers[3], 4));
        preloaded.push_back('{bank, index, producer});
      end
    wait_submissions();
    foreach (preloaded[position])
      queue_completion(position, completion_word(preloaded[position].bank, preloaded[position].index,
                                                 preloaded[position].producer));
    preloaded.delete();
    wait_tagged(400, $sformatf("one bank at STEER_MASK 0, arc %0d spent", spent_arc));
    $display("refill_mask_zero: arc %0d spent, %0d untargeted tasks in arc 0, %0d in arc 1", spent_arc,
             count_tagged_in_arc(0), count_tagged_in_arc(1));
    if (count_tagged_in_arc(spent_arc) != 0)
      fail($sformatf("%0d untargeted tasks reached arc %0d, spent at STEER_MASK 0, while arc %0d had allowance",
                     count_tagged_in_arc(spent_arc), spent_arc, 1 - spent_arc));
    wait_drained(600, $sformatf("arc %0d spent", spent_arc));
  endtask

  task automatic test_refill_mask_zero();
    watchdog_cycles = 3000;
    refill_round(1);
    refill_round(0);
    check_mask_rule("end of test");
    finish_bench(RETARGETS_NONE);
  endtask

  // Contexts of four consumers, every task at count 1, added to the preloaded list. Consumers go to the units of
  // the given arc in turn, or are untargeted for arc -1, and a cost of -1 is drawn for each task.
  function automatic void preload_fours(int bank, int contexts, int arc, int cost, bit tag);
    int slot;
    int index;
    int producer;
    int consumers [4];
    logic [63:0] record;
    for (int group = 0; group < contexts; group++) begin
      for (int consumer = 0; consumer < 4; consumer++) begin
        slot = free_slots[bank].pop_front();
        record = make_record(bank, slot, arc < 0 ? -1 : arc_unit(arc, 4 * group + consumer),
                             cost < 0 ? random_below(4) : cost);
        queue_task(bank, slot, record, 1);
        if (tag) watched[record] = 1;
        consumers[consumer] = slot;
      end
      index = free_contexts[bank].pop_front();
      producer = random_below(1024);
      queue_context(bank, index, context_word(producer, consumers[0], consumers[1], consumers[2], consumers[3], 4));
      preloaded.push_back('{bank, index, producer});
    end
  endfunction

  // completions offered together from the given edge, one per port and cycle
  function automatic void release_contexts(context_t contexts [$], int edge_number);
    foreach (contexts[position])
      queue_completion(position % UNITS, completion_word(contexts[position].bank, contexts[position].index,
                                                         contexts[position].producer), edge_number);
  endfunction

  function automatic int snapshot_after(int edge_number);
    int boundary;
    boundary = core_release_edge + 3;
    while (boundary <= edge_number) boundary += 1024;
    return boundary;
  endfunction

  function automatic logic [31:0] snapshot_word(int index, int occupancy, int light_unit);
    logic [31:0] word;
    for (int unit = 4 * index; unit < 4 * index + 4; unit++)
      word[8 * (unit % 4) +: 8] = unit == light_unit ? 8'h0 : 8'(occupancy);
    return word;
  endfunction

  task automatic expect_snapshot(input int occupancy, input int light_unit, input string when);
    for (int index = 0; index < 4; index++)
      expect_register(OCCUPANCY0 + 12'(4 * index), snapshot_word(index, occupancy, light_unit),
                      $sformatf("case not placed, %s", when));
  endtask

  // Waits until every watched task has reached its unit or has been ready for longer than the bound. A task's
  // wait runs from the completion that made it ready. The released list is read only after exists(), because a
  // read of a missing key adds it in Verilator, even behind a short-circuit operator.
  task automatic wait_ready_bound(input int bound, input int limit, input string when, output int late,
                                  output int longest, output int reached);
    int open;
    int start;
    int waited;
    start = cycle;
    forever begin
      open = 0;
      foreach (watched[record]) begin
        if (delivered_at.exists(record)) continue;
        if (!released.exists(record)) open++;
        else if (cycle + 1 - released[record].edge_number <= bound) open++;
      end
      if (open == 0 || cycle - start > limit) break;
      steps(4);
    end
    late = 0;
    longest = 0;
    reached = 0;
    foreach (watched[record]) begin
      if (delivered_at.exists(record)) begin
        waited = wait_of[record];
        reached++;
      end else if (released.exists(record)) begin
        waited = cycle + 1 - released[record].edge_number;
      end else begin
        fail($sformatf("%s: task %h never became ready", when, record));
        continue;
      end
      if (waited > longest) longest = waited;
      if (waited > bound) late++;
    end
  endtask

  // from the completion that makes a task ready to its unit
  localparam int READY_TO_UNIT_BOUND = 300;

  task automatic check_ready_bound(input string when);
    int late;
    int longest;
    int reached;
    wait_ready_bound(READY_TO_UNIT_BOUND, 1000, when, late, longest, reached);
    $display("steer_parked_offer: %s: %0d of %0d untargeted tasks reached a unit, longest wait %0d", when, reached,
             watched.size(), longest);
    if (late != 0)
      fail($sformatf("%s: %0d of %0d untargeted tasks waited more than %0d cycles %s (longest %0d, %0d reached), %s",
                     when, late, watched.size(), READY_TO_UNIT_BOUND, "from the completion that made them ready",
                     longest, reached, "the figure of the example in section Steering of the specification"));
  endtask

  // From power-up at THRESHOLD 10, unit 5 is the only unit with allowance at a snapshot, so arc 1 is spent and
  // arc 0 offers unit 5 to both banks. Bank 1 is busy with 96 targeted tasks for arc 1 while bank 0 places 12
  // untargeted ones, and 60 cycles later bank 1 places 12 of its own. Once unit 5's allowance of 10 is spent
  // both arcs are spent, and the fallback must place the rest at once.
  task automatic test_steer_parked_offer();
    logic [31:0] ejections;
    context_t first_contexts [$];
    int snapshot_edge;
    watchdog_cycles = 9000;
    write_register(THRESHOLD, 32'd10);

    // every unit but unit 5 stopped with 12 targeted tasks
    ready_percent = '{default: 0};
    ready_percent[5] = 100;
    read_counter(EJECTIONS, ejections);
    for (int count = 0; count < 12; count++)
      for (int unit = 0; unit < UNITS; unit++)
        if (unit != 5) queue_ready_task(unit, 0, 1'b0);

    // tables for the two releases
    watched.delete();
    preload_fours(0, 3, -1, 0, 1'b1);
    preload_fours(1, 24, 1, 0, 1'b0);
    first_contexts = preloaded;
    preloaded.delete();
    preload_fours(1, 3, -1, 0, 1'b1);
    wait_submissions();
    wait_ejections(longint'(ejections) + 15 * 12, 600, "units stopped with 12 tasks");

    // every unit takes tasks from S + 8, and the completions follow at S + 68 and S + 128
    snapshot_edge = snapshot_after(cycle + 20);
    step_until(snapshot_edge + 8);
    ready_percent = '{default: 100};
    release_contexts(first_contexts, snapshot_edge + 68);
    release_contexts(preloaded, snapshot_edge + 128);
    preloaded.delete();
    expect_snapshot(10, 5, "unit 5 empty and the rest at 10");
    check_ready_bound("unit 5 alone with allowance");
    $display("steer_parked_offer: unit 5 received %0d untargeted tasks on an allowance of 10", count_tagged_at(5));
    wait_drained(1500, "unit 5 alone with allowance");

    // Every unit empty and taking tasks at THRESHOLD 4, with the positions of a core reset, and 96 untargeted tasks
    // of random cost in each bank. The allowances run out after about 30 tasks and the fallback places the rest.
    load_after_core_reset(32'd4, 16'h0);
    watched.delete();
    preload_fours(0, 24, -1, -1, 1'b1);
    preload_fours(1, 24, -1, -1, 1'b1);
    wait_submissions();
    release_contexts(preloaded, cycle + 8);
    preloaded.delete();
    expect_snapshot(0, -1, "every unit empty");
    check_ready_bound("every unit at THRESHOLD 4");
    finish_bench(RETARGETS_NONE);
  endtask

  // Unit 3 is the only unmasked unit of arc 1 and has its allowance from the load. It then stops and takes 30
  // targeted tasks, well below 56, so arc 1 stays open while 48 untargeted tasks are placed. Only what unit 3 can
  // still hold may be sent there, so targeted work for units 0 to 2 and 8 to 11 goes on.
  task automatic lone_room_round(input string when);
    logic [31:0] ejections;
    logic [31:0] value;
    int release_edge;
    int start;
    for (int unit = 0; unit < UNITS; unit++) ready_percent[unit] = ARC1_LONE[unit] ? 100 : 0;
    read_counter(EJECTIONS, ejections);
    for (int count = 0; count < 30; count++) queue_ready_task(3, 0, 1'b0);
    wait_submissions();
    wait_ejections(longint'(ejections) + 30, 300, $sformatf("%s: unit 3 at 30 entries", when));

    // the 12 completions on one edge, and the targeted work 200 cycles later
    release_edge = cycle + 150;
    release_contexts(preloaded, release_edge);
    preloaded.delete();
    step_until(release_edge + 200);
    watched.delete();
    for (int count = 0; count < 14; count++) queue_ready_task(LONE_MASKED_UNITS[count % 7], 0, 1'b1);
    start = cycle;
    while (count_tagged_delivered() < watched.size() && cycle - start <= LONE_STALL_BOUND) steps(4);
    read_counter(EJECTIONS, value);
    $display("mask_lone_room: %s: %0d of %0d targeted tasks delivered in %0d cycles, %0d ejections after unit 3's 30",
             when, count_tagged_delivered(), watched.size(), cycle - start, value - ejections - 30);
    if (count_tagged_delivered() < watched.size())
      fail($sformatf("%s: %0d of %0d targeted tasks for units 0 to 2 and 8 to 11 delivered within %0d cycles, %s",
                     when, count_tagged_delivered(), watched.size(), LONE_STALL_BOUND,
                     "the testbench's bound of mask_lone_stall, while unit 3 stopped with room left"));
    if (count_untargeted_in(ARC1_LONE) != 0)
      fail($sformatf("%s: %0d untargeted tasks reached units 0 to 2 or 8 to 11", when,
                     count_untargeted_in(ARC1_LONE)));
    ready_percent = '{default: 100};
    wait_drained(2000, when);
  endtask

  task automatic test_mask_lone_room();
    logic [31:0] snapshot [4];
    watchdog_cycles = 9000;
    write_register(THRESHOLD, 32'd48);
    write_mask({16'h0, ARC1_LONE});

    // unit 3 empty and every other unit at 48 at a snapshot, with 24 untargeted tasks waiting in each bank
    ready_percent = '{default: 0};
    for (int count = 0; count < 50; count++)
      for (int unit = 0; unit < UNITS; unit++)
        if (unit != 3) queue_ready_task(unit, 0, 1'b0);
    preload_fours(0, 6, -1, 0, 1'b0);
    preload_fours(1, 6, -1, 0, 1'b0);
    wait_submissions();
    snapshot = '{32'h00303030, 32'h30303030, 32'h30303030, 32'h30303030};
    wait_snapshot(snapshot, 2200, "unit 3 empty, the rest at 48");
    lone_room_round("THRESHOLD 48");

    // Unit 3 alone unmasked at THRESHOLD 127, where its allowance outlasts its room and only the closing of arc 1
    // can keep the untargeted tasks back.
    write_register(THRESHOLD, 32'd127);
    write_mask(32'hfff7);
    preload_fours(0, 6, -1, 0, 1'b0);
    preload_fours(1, 6, -1, 0, 1'b0);
    wait_submissions();
    wait_past_snapshot();
    expect_snapshot(0, -1, "every unit empty at THRESHOLD 127");
    lone_room_round("THRESHOLD 127");
    check_mask_rule("end of test");
    finish_bench(RETARGETS_NONE);
  endtask

  // Stopped units of a masked arc
  // The stopped units are the only unmasked units of their arc. They are empty at the snapshot S, stop taking tasks
  // at S + 8 and are sent the given numbers of targeted tasks, two of which wait in each output buffer. Completions
  // queued for R make untargeted tasks ready, and at R + 200 the arc's masked units are sent 14 targeted tasks,
  // which must reach them while the stopped units stay stopped. A stopped unit's queue and the untargeted tasks on
  // their way to it come to 63 or below, so every untargeted task given to it finds an entry, no flit misses its
  // unit and RETARGETS does not move. The units stay stopped until the next snapshot, which must show every
  // stopped queue below 64, and only then take tasks again.
  // Without the stall each of the 14 tasks is on the ring within about 20 cycles of its submission, and the
  // records ahead of it in the arc's ready queues, at most READY_DEPTH, all find room, so 300 cycles leave a wide
  // margin.
  localparam int STOPPED_BOUND = 300;
  localparam int STOPPED_RELEASE = 421;

  task automatic read_occupancy(input int unit, output int occupancy);
    logic [31:0] word;
    read_register(OCCUPANCY0 + 12'(4 * (unit / 4)), word);
    occupancy = int'(word[8 * (unit % 4) +: 8]);
  endtask

  task automatic stopped_units_round(input logic [15:0] stopped, input int fill [UNITS], input int masked_units [$],
                                     input logic [15:0] later_mask, input int snapshot_edge, input int drain_limit,
                                     input string when);
    logic [31:0] first_count;
    logic [31:0] second_count;
    int release_edge;
    int occupancy;
    int start;
    release_edge = snapshot_edge + STOPPED_RELEASE;
    $display("%s: snapshot S at edge %0d, completions from R = S + %0d", when, snapshot_edge, STOPPED_RELEASE);

    // stop and fill
    step_until(snapshot_edge + 7);
    for (int unit = 0; unit < UNITS; unit++)
      if (stopped[unit]) ready_percent[unit] = 0;
    for (int count = 0; count < UNIT_CAPACITY; count++)
      for (int unit = 0; unit < UNITS; unit++)
        if (stopped[unit] && count < fill[unit]) queue_ready_task(unit, 0, 1'b0);
    for (int unit = 0; unit < UNITS; unit++) begin
      if (!stopped[unit]) continue;
      read_occupancy(unit, occupancy);
      if (occupancy != 0)
        fail($sformatf("%s: case not placed, unit %0d holds %0d tasks at the snapshot", when, unit, occupancy));
    end
    if (later_mask != mask_value) write_mask({16'h0, later_mask});

    // release, then targeted work for the masked units
    step_until(release_edge - 30);
    read_counter(RETARGETS, first_count);
    step_until(release_edge + 199);
    watched.delete();
    for (int count = 0; count < 14; count++) queue_ready_task(masked_units[count % masked_units.size()], 0, 1'b1);
    start = cycle;
    wait_tagged(STOPPED_BOUND, $sformatf("%s: targeted tasks for the masked units", when));
    $display("%s: %0d of %0d targeted tasks for the masked units delivered in %0d cycles", when,
             count_tagged_delivered(), watched.size(), cycle - start);

    // next snapshot, with the units still stopped
    step_until(snapshot_after(cycle) + 3);
    for (int unit = 0; unit < UNITS; unit++) begin
      if (!stopped[unit]) continue;
      read_occupancy(unit, occupancy);
      $display("%s: unit %0d holds %0d tasks at the snapshot while stopped", when, unit, occupancy);
      if (occupancy > 63)
        fail($sformatf("%s: queue reached 64, unit %0d holds %0d tasks at the snapshot while stopped, %s", when,
                       unit, occupancy, "where its queue and the untargeted tasks on their way stay at 63 or below"));
    end
    read_counter(RETARGETS, second_count);
    $display("%s: RETARGETS %0d before the release, %0d at the snapshot", when, first_count, second_count);
    if (second_count != first_count)
      fail($sformatf("%s: flits circled, RETARGETS went from %0d to %0d while the units were stopped", when,
                     first_count, second_count));

    // units resume
    ready_percent = '{default: 100};
    wait_drained(drain_limit, when);
    if (count_untargeted_in(mask_value) != 0)
      fail($sformatf("%s: %0d untargeted tasks reached masked units", when, count_untargeted_in(mask_value)));
  endtask

  // STEER_MASK 0xFFF5 leaves units 1 and 3 the only unmasked units, both in arc 1. At THRESHOLD 55 both are empty at
  // the snapshot, so each has an allowance of 55, and they stop with 18 and 42 tasks in their queues. 112 untargeted
  // tasks of random cost wait for 28 completions, which come at R = S + 421. The case keeps to those edges but for
  // two points: the 16 completion ports take the 28 completions on two edges, 16 at R and 12 at R + 1, and the
  // targeted tasks pass the submission port one an edge, from S + 8 and from R + 200.
  localparam logic [15:0] ARC1_PAIR = 16'hfff5;
  localparam int PAIR_MASKED_UNITS [6] = '{0, 2, 8, 9, 10, 11};
  localparam int PAIR_COST_STREAM = 39;

  task automatic test_mask_pair_room();
    int fill [UNITS];
    int masked_units [$];
    int snapshot_edge;
    watchdog_cycles = 8000;
    write_register(THRESHOLD, 32'd55);
    write_mask({16'h0, ARC1_PAIR});

    // The drivers draw from the stream on every cycle, so the cost tags come from the start of a stream of their own,
    // which makes the case the same alone and after other cases.
    start_stream(PAIR_COST_STREAM);
    preload_fours(0, 14, -1, -1, 1'b0);
    preload_fours(1, 14, -1, -1, 1'b0);
    wait_submissions();

    fill = '{default: 0};
    fill[1] = 20;
    fill[3] = 44;
    foreach (PAIR_MASKED_UNITS[index]) masked_units.push_back(PAIR_MASKED_UNITS[index]);
    snapshot_edge = snapshot_after(cycle + 20);
    release_contexts(preloaded, snapshot_edge + STOPPED_RELEASE);
    preloaded.delete();
    stopped_units_round(16'h000a, fill, masked_units, ARC1_PAIR, snapshot_edge, 3000, "units 1 and 3 stopped");
    check_mask_rule("end of test");
    finish_bench(RETARGETS_NONE);
  endtask

  // Untargeted tasks of random cost in contexts of four consumers, the last context taking what is left
  function automatic void preload_untargeted(int bank, int count);
    int slot;
    int index;
    int producer;
    int size;
    int consumers [4];
    for (int first = 0; first < count; first += 4) begin
      size = count - first < 4 ? count - first : 4;
      consumers = '{default: 0};
      for (int consumer = 0; consumer < size; consumer++) begin
        slot = free_slots[bank].pop_front();
        queue_task(bank, slot, make_record(bank, slot, -1, random_below(4)), 1);
        consumers[consumer] = slot;
      end
      index = free_contexts[bank].pop_front();
      producer = random_below(1024);
      queue_context(bank, index, context_word(producer, consumers[0], consumers[1], consumers[2], consumers[3], size));
      preloaded.push_back('{bank, index, producer});
    end
  endfunction

  // One to three units of one arc are left unmasked and stop, with the rest of the arc masked. The other arc is
  // masked whole, or masked at the allowance load and unmasked just after it, which leaves it spent and open to the
  // fallback. +seed=N draws the arc, the units, THRESHOLD (40 to 127), each stopped unit's queue (0 to 50 tasks) and
  // the number of untargeted tasks released (48 to 120).
  task automatic test_mask_stop_random();
    int arc;
    int unit;
    int open_count;
    int threshold;
    int untargeted;
    int snapshot_edge;
    int drain_limit;
    int fill [UNITS];
    int masked_units [$];
    bit other_open;
    logic [15:0] stopped;
    logic [15:0] load_mask;
    logic [15:0] later_mask;
    string units;
    string queues;
    watchdog_cycles = 8000;
    seed_random();
    arc = random_below(2);
    open_count = 1 + random_below(3);
    stopped = '0;
    while ($countones(stopped) < open_count) stopped[arc_unit(arc, random_below(8))] = 1'b1;
    other_open = random_below(2) == 1;
    threshold = 40 + random_below(88);
    untargeted = 48 + random_below(73);

    // stopped units and their fill, masked units of the arc
    fill = '{default: 0};
    units = "";
    queues = "";
    for (int index = 0; index < 8; index++) begin
      unit = arc_unit(arc, index);
      if (stopped[unit]) begin
        fill[unit] = 2 + random_below(51);
        units = {units, units == "" ? "" : ",", $sformatf("%0d", unit)};
        queues = {queues, queues == "" ? "" : ",", $sformatf("%0d", fill[unit] - 2)};
      end else begin
        masked_units.push_back(unit);
      end
    end
    load_mask = ~stopped;
    later_mask = load_mask;
    if (other_open)
      for (int index = 0; index < 8; index++) later_mask[arc_unit(1 - arc, index)] = 1'b0;
    $display("mask_stop_random: depth=%0d arc=%0d units=%s other=%s threshold=%0d queues=%s untargeted=%0d",
             READY_DEPTH, arc, units, other_open ? "open" : "masked", threshold, queues, untargeted);

    // With one unmasked unit and the other arc masked, the untargeted tasks left when the unit resumes go out by its
    // allowance alone, at least (THRESHOLD - 8) / 4 of them at each load, so the drain can take many loads.
    drain_limit = 3000;
    if (open_count == 1 && !other_open) drain_limit += 1024 * (4 * untargeted / (threshold - 8) + 2);
    watchdog_cycles = 5000 + drain_limit;

    write_register(THRESHOLD, 32'(threshold));
    write_mask({16'h0, load_mask});
    preload_untargeted(0, untargeted - untargeted / 2);
    preload_untargeted(1, untargeted / 2);
    wait_submissions();
    snapshot_edge = snapshot_after(cycle + 20);
    release_contexts(preloaded, snapshot_edge + STOPPED_RELEASE);
    preloaded.delete();
    stopped_units_round(stopped, fill, masked_units, later_mask, snapshot_edge, drain_limit, "mask_stop_random");
    check_mask_rule("end of test");
    finish_bench(RETARGETS_NONE);
  endtask

  task automatic run_test(input string name);
    case (name)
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
      "reset_one_edge": test_reset_one_edge();
      "powerup_allowance": test_powerup_allowance();
      "untargeted_spread": test_untargeted_spread();
      "refill_mask_zero": test_refill_mask_zero();
      "mask_saturation", "mask_single", "mask_retarget", "mask_all", "mask_midwrite", "mask_reset", "mask_register",
      "mask_fallback_unit", "mask_retarget_skip", "mask_single_open", "mask_stall", "mask_reset_phase",
      "mask_remask", "mask_sustained", "mask_lone_stall", "mask_retarget_second", "mask_nearly_full",
      "steer_parked_offer", "mask_lone_room", "mask_retarget_count", "mask_pair_room", "mask_stop_random": begin
        second_name = name;
        second_busy = 1'b1;
        wait (!second_busy);
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic run_second_test(input string name);
    case (name)
      "mask_saturation": test_mask_saturation();
      "mask_single": test_mask_single();
      "mask_retarget": test_mask_retarget();
      "mask_all": test_mask_all();
      "mask_midwrite": test_mask_midwrite();
      "mask_reset": test_mask_reset();
      "mask_register": test_mask_register();
      "mask_fallback_unit": test_mask_fallback_unit();
      "mask_retarget_skip": test_mask_retarget_skip();
      "mask_single_open": test_mask_single_open();
      "mask_stall": test_mask_stall();
      "mask_reset_phase": test_mask_reset_phase();
      "mask_remask": test_mask_remask();
      "mask_sustained": test_mask_sustained();
      "mask_lone_stall": test_mask_lone_stall();
      "mask_retarget_second": test_mask_retarget_second();
      "mask_nearly_full": test_mask_nearly_full();
      "steer_parked_offer": test_steer_parked_offer();
      "mask_lone_room": test_mask_lone_room();
      "mask_retarget_count": test_mask_retarget_count();
      "mask_pair_room": test_mask_pair_room();
      "mask_stop_random": test_mask_stop_random();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Second test thread
  // The Verilator build inlines every task into the initial block that calls it, and with all cases in one
  // block its C++ compiler failed on a local symbol defined twice. The masked cases therefore run in a block
  // of their own, which the first block starts and waits for.
  initial forever begin
    wait (second_busy);
    run_second_test(second_name);
    second_busy = 1'b0;
  end

  initial begin
    string then_list;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    all_targeted = $test$plusargs("all_targeted");
    if ($value$plusargs("then=%s", then_list)) begin
      int start;
      start = 0;
      for (int index = 0; index <= then_list.len(); index++) begin
        if (index == then_list.len() || then_list[index] == ":") begin
          then_tests.push_back(then_list.substr(start, index - 1));
          start = index + 1;
        end
      end
    end
    forever begin
      start_bench();
      run_test(test_name);
      if (!verdict_given) begin
        $display("BENCH FAIL test=%s: test ended without a verdict", test_name);
        $error("testbench failure");
        $finish;
      end
      test_name = then_tests.pop_front();
    end
  end

endmodule
