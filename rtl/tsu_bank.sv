// Dependency bank: receive buffers, command queue, the ordered operation
// pipeline over the context, counter and record stores, the pending map and
// the two arc ready queues. One operation issues per cycle and passes C
// (context store), R (counter read, checks), W (decrement and write-back),
// Q (record store) and F (ready queue or straight to the injector). A
// completion with several consumers holds issue while its consumers follow
// it down the pipeline one per cycle.
module tsu_bank #(
  parameter int BANK = 0,
  parameter int READY_DEPTH = 16
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic [15:0]       cpl_valid,
  input  logic [15:0][18:0] cpl_data,
  output logic [15:0]       credit_return,

  input  logic              cmd_valid,
  input  logic [81:0]       cmd_data,
  output logic              cmd_issued,

  output logic [1:0]        ready_valid,
  output logic [1:0][69:0]  ready_entry,
  input  logic [1:0]        ready_take,

  input  logic [1:0][3:0]   steer_unit,
  input  logic [1:0]        steer_allowed,
  input  logic [1:0]        steer_fallback,
  input  logic [1:0]        steer_spent,
  input  logic [1:0]        steer_masked,
  output logic              steer_ready,
  output logic              steer_take,
  output logic              steer_take_arc,
  output logic [1:0]        steer_take_cost,

  output logic              event_decrement,
  output logic              event_error_context,
  output logic              event_error_producer,
  output logic              event_error_counter,
  output logic              event_error_command,
  output logic              sweep_done
);

  localparam int QUEUE_DEPTH = READY_DEPTH / 2;

  // receive buffers
  logic [15:0]       head_valid;
  logic [15:0][18:0] head_data;
  logic [15:0]       grant;
  logic [15:0]       pop;
  logic [18:0]       winner;

  for (genvar port = 0; port < 16; port++) begin : g_port
    tsu_bank_fifo #(
      .WIDTH         (19),
      .DEPTH         (2),
      .POINTER_WIDTH (1)
    ) u_receive_buffer (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .push       (cpl_valid[port]),
      .push_data  (cpl_data[port]),
      .pop        (pop[port]),
      .head_valid (head_valid[port]),
      .head_data  (head_data[port])
    );
  end

  logic issue_completion;

  tsu_bank_arbiter u_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (head_valid),
    .advance (issue_completion),
    .grant   (grant)
  );

  always_comb begin
    winner = '0;
    for (int port = 0; port < 16; port++) begin
      winner = winner | (head_data[port] & {19{grant[port]}});
    end
  end

  // command queue
  logic        command_valid;
  logic [81:0] command_head;
  logic        command_kind;
  logic [8:0]  command_id;
  logic [7:0]  command_count;
  logic [63:0] command_word;
  logic        issue_command;

  tsu_bank_fifo #(
    .WIDTH         (82),
    .DEPTH         (4),
    .POINTER_WIDTH (2)
  ) u_command_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (cmd_valid),
    .push_data  (cmd_data),
    .pop        (issue_command),
    .head_valid (command_valid),
    .head_data  (command_head)
  );

  assign command_kind = command_head[81];
  assign command_id = command_head[80:72];
  assign command_count = command_head[71:64];
  assign command_word = command_head[63:0];

  // issue choice
  logic       completion_request;
  logic       command_first;
  logic       issue_open;
  logic       continue_now;
  logic [1:0] command_wait;

  assign completion_request = |head_valid;
  assign command_first = command_valid && (command_wait == 2'd3 || !completion_request);
  assign issue_open = sweep_done && !continue_now;
  assign issue_completion = issue_open && completion_request && !command_first;
  assign issue_command = issue_open && command_first;
  assign pop = grant & {16{issue_completion}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_wait <= '0;
      credit_return <= '0;
      cmd_issued <= 1'b0;
      event_error_command <= 1'b0;
    end else begin
      if (issue_command || !command_valid) begin
        command_wait <= '0;
      end else if (command_wait != 2'd3) begin
        command_wait <= command_wait + 2'd1;
      end
      credit_return <= pop;
      cmd_issued <= issue_command;
      event_error_command <= issue_completion && winner[18];
    end
  end

  // context store, C stage
  logic        context_enable;
  logic        context_write;
  logic [7:0]  context_address;
  logic [63:0] context_read_data;

  assign context_enable = (issue_completion && !winner[18]) || (issue_command && command_kind);
  assign context_write = command_first && command_kind;
  assign context_address = command_first ? command_id[7:0] : winner[7:0];

  tsu_sram_256x64 u_context_store (
    .clk          (clk),
    .enable       (context_enable),
    .write_enable (context_write),
    .address      (context_address),
    .write_data   (command_word),
    .read_data    (context_read_data)
  );

  // C stage registers
  logic        c_completion;
  logic        c_continuation;
  logic        c_task;
  logic        c_context;
  logic [7:0]  c_index;
  logic [9:0]  c_producer;
  logic [8:0]  c_slot;
  logic [7:0]  c_count;
  logic        c_pass;
  logic [63:0] c_data;
  logic [8:0]  next_consumer;
  logic        check_pass;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c_completion <= 1'b0;
      c_continuation <= 1'b0;
      c_task <= 1'b0;
      c_context <= 1'b0;
    end else begin
      c_completion <= issue_completion && !winner[18];
      c_continuation <= continue_now;
      c_task <= issue_command && !command_kind;
      c_context <= issue_command && command_kind;
    end
  end

  always_ff @(posedge clk) begin
    c_index <= context_address;
    c_producer <= winner[17:8];
    c_slot <= continue_now ? next_consumer : command_id;
    c_count <= command_count;
    c_pass <= c_completion ? check_pass : c_pass;
  end

  logic c_data_clock;

  tsu_clock_gate u_c_data_gate (
    .clk         (clk),
    .enable      (command_valid && !command_kind),
    .test_enable (scan_en),
    .gated_clk   (c_data_clock)
  );

  always_ff @(posedge c_data_clock) begin
    c_data <= command_word;
  end

  // context checks and consumer sequence, R stage
  logic [2:0]   context_count;
  logic         producer_match;
  logic         context_valid_bit;
  logic [255:0] context_valid;
  logic         more_consumers;
  logic [1:0]   remaining;
  logic [8:0]   consumer_queue [2];

  assign context_count = context_read_data[48:46];
  assign producer_match = context_read_data[9:0] == c_producer;
  assign context_valid_bit = context_valid[c_index];
  assign check_pass = context_valid_bit && producer_match;

  // The consumer count comes straight from the context store output and
  // holds the next issue, so that consumer 1 takes the slot behind the
  // completion. An invalid context is not walked, because its word may never
  // have been written. A producer mismatch still walks its consumers, which
  // go down the pipeline squashed, to keep the compare off the hold.
  assign more_consumers = c_completion && context_valid_bit && context_count[2:1] != 2'd0;
  assign continue_now = more_consumers || remaining != 2'd0;
  assign next_consumer = more_consumers ? context_read_data[27:19] : consumer_queue[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      remaining <= '0;
    end else if (more_consumers) begin
      remaining <= context_count[2] ? 2'd2 : {1'b0, context_count[0]};
    end else if (remaining != 2'd0) begin
      remaining <= remaining - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (more_consumers) begin
      consumer_queue[0] <= context_read_data[36:28];
      consumer_queue[1] <= context_read_data[45:37];
    end else begin
      consumer_queue[0] <= consumer_queue[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      context_valid <= '0;
    end else if (c_context) begin
      context_valid[c_index] <= 1'b1;
    end else if (c_completion && check_pass) begin
      context_valid[c_index] <= 1'b0;
    end
  end

  // counter store
  logic        counter_read_enable;
  logic [5:0]  counter_read_address;
  logic [63:0] counter_read_data;
  logic        counter_write_enable;
  logic [5:0]  counter_write_address;
  logic [63:0] counter_write_data;
  logic [63:0] counter_write_mask;

  assign counter_read_enable = c_completion || c_continuation;
  assign counter_read_address = c_completion ? context_read_data[18:13] : c_slot[8:3];

  tsu_sram_64x64 u_counter_store (
    .clk           (clk),
    .read_enable   (counter_read_enable),
    .read_address  (counter_read_address),
    .read_data     (counter_read_data),
    .write_enable  (counter_write_enable),
    .write_address (counter_write_address),
    .write_data    (counter_write_data),
    .write_mask    (counter_write_mask)
  );

  // R stage registers
  logic        r_decrement;
  logic        r_task;
  logic [8:0]  r_slot;
  logic [7:0]  r_count;
  logic [63:0] r_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_decrement <= 1'b0;
      r_task <= 1'b0;
      event_error_context <= 1'b0;
      event_error_producer <= 1'b0;
    end else begin
      r_decrement <= (c_completion && check_pass && context_count != 3'd0) || (c_continuation && c_pass);
      r_task <= c_task;
      event_error_context <= c_completion && !context_valid_bit;
      event_error_producer <= c_completion && context_valid_bit && !producer_match;
    end
  end

  always_ff @(posedge clk) begin
    r_slot <= c_completion ? context_read_data[18:10] : c_slot;
    r_count <= c_count;
  end

  logic r_data_clock;

  tsu_clock_gate u_r_data_gate (
    .clk         (clk),
    .enable      (c_task),
    .test_enable (scan_en),
    .gated_clk   (r_data_clock)
  );

  always_ff @(posedge r_data_clock) begin
    r_data <= c_data;
  end

  // decrement and write-back, W stage
  logic       writeback_valid;
  logic [8:0] writeback_slot;
  logic [7:0] writeback_value;
  logic       forward_hit;
  logic [7:0] read_byte;
  logic [7:0] old_value;
  logic       counter_empty;
  logic [7:0] new_value;
  logic       operation_write;
  logic [5:0] sweep_word;

  assign forward_hit = writeback_valid && writeback_slot == r_slot;
  assign read_byte = counter_read_data[8 * r_slot[2:0] +: 8];
  assign old_value = forward_hit ? writeback_value : read_byte;
  assign counter_empty = old_value == 8'd0;

  // A decrement of a counter already at zero writes zero back, so the write
  // enable never waits for the read data.
  assign new_value = r_task ? r_count : (counter_empty ? 8'd0 : old_value - 8'd1);
  assign operation_write = r_task || r_decrement;

  assign counter_write_enable = operation_write || !sweep_done;
  assign counter_write_address = sweep_done ? r_slot[8:3] : sweep_word;
  assign counter_write_data = {8{new_value & {8{sweep_done}}}};
  assign counter_write_mask = sweep_done ? {56'd0, 8'hff} << (8 * r_slot[2:0]) : '1;

  // W stage registers
  logic        w_ready;
  logic        w_task;
  logic [8:0]  w_slot;
  logic [63:0] w_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      w_ready <= 1'b0;
      w_task <= 1'b0;
      writeback_valid <= 1'b0;
      event_decrement <= 1'b0;
      event_error_counter <= 1'b0;
    end else begin
      w_ready <= (r_task && r_count == 8'd0) || (r_decrement && old_value == 8'd1);
      w_task <= r_task;
      writeback_valid <= operation_write;
      event_decrement <= r_decrement && !counter_empty;
      event_error_counter <= r_decrement && counter_empty;
    end
  end

  always_ff @(posedge clk) begin
    w_slot <= r_slot;
    writeback_slot <= r_slot;
    writeback_value <= new_value;
  end

  logic w_data_clock;

  tsu_clock_gate u_w_data_gate (
    .clk         (clk),
    .enable      (r_task),
    .test_enable (scan_en),
    .gated_clk   (w_data_clock)
  );

  always_ff @(posedge w_data_clock) begin
    w_data <= r_data;
  end

  // counter sweep after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_word <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_word <= sweep_word + 6'd1;
      sweep_done <= sweep_word == 6'd63;
    end
  end

  // ready decision, Q stage
  logic [1:0]       queue_full;
  logic [1:0][4:0]  queue_count;
  logic [5:0]       queue_total;
  logic [4:0]       total_within;
  logic [1:0]       taken;
  logic             accept;
  logic             room;
  logic             pending_any;
  logic             direct;
  logic             direct_read;
  logic             even_busy;
  logic             odd_busy;
  logic             pending_even_valid;
  logic [8:0]       pending_even_slot;
  logic             pending_odd_valid;
  logic [8:0]       pending_odd_slot;
  logic             drain_even_ok;
  logic             drain_odd_ok;
  logic             drain_fire;
  logic             drain_odd;
  logic [8:0]       drain_slot;
  logic             q_valid;
  logic             bounce;
  logic [8:0]       q_slot;
  logic             bounce_held;
  logic [8:0]       bounce_slot_held;

  // Room for one more read, counting the record already on its way to F.
  // It is registered, and the late inputs (takes, the arrival at F and this
  // cycle's read) only pick one of five early compares of the queue total.
  assign queue_total = 6'(queue_count[0]) + 6'(queue_count[1]);
  assign taken = ready_take & ready_valid;

  always_comb begin
    for (int offset = 0; offset < 5; offset++) begin
      total_within[offset] = queue_total + 6'd2 <= 6'(2 * QUEUE_DEPTH - 1 + offset);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      room <= 1'b1;
    end else begin
      room <= total_within[3'd2 + 3'(taken[0]) + 3'(taken[1]) - 3'(accept) - 3'(direct || drain_fire)];
    end
  end

  assign direct = w_ready && room && !pending_any;
  assign direct_read = direct && !w_task;
  assign even_busy = (w_task || direct_read) && !w_slot[0];
  assign odd_busy = (w_task || direct_read) && w_slot[0];

  // drain into a free record store
  assign drain_even_ok = pending_even_valid && !even_busy;
  assign drain_odd_ok = pending_odd_valid && !odd_busy;
  assign drain_fire = room && !direct && (drain_even_ok || drain_odd_ok);
  assign drain_odd = drain_odd_ok && (!drain_even_ok || pending_odd_slot[2:1] < pending_even_slot[2:1]);
  assign drain_slot = drain_odd ? pending_odd_slot : pending_even_slot;

  // A bounced record returns to the map one edge late, which keeps the record
  // store's output out of the map and its group summary.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bounce_held <= 1'b0;
    end else begin
      bounce_held <= bounce;
    end
  end

  always_ff @(posedge clk) begin
    bounce_slot_held <= q_slot;
  end

  tsu_bank_pending u_pending (
    .clk         (clk),
    .reset_n     (reset_n),
    .zero_set    (w_ready && !direct),
    .zero_slot   (w_slot),
    .bounce_set  (bounce_held),
    .bounce_slot (bounce_slot_held),
    .drain       (drain_fire),
    .drain_odd   (drain_odd),
    .any         (pending_any),
    .even_valid  (pending_even_valid),
    .even_slot   (pending_even_slot),
    .odd_valid   (pending_odd_valid),
    .odd_slot    (pending_odd_slot)
  );

  // record stores, even and odd slots
  logic [63:0] even_read_data;
  logic [63:0] odd_read_data;

  tsu_sram_256x64 u_record_store_even (
    .clk          (clk),
    .enable       (even_busy || (drain_fire && !drain_odd)),
    .write_enable (w_task && !w_slot[0]),
    .address      (even_busy ? w_slot[8:1] : pending_even_slot[8:1]),
    .write_data   (w_data),
    .read_data    (even_read_data)
  );

  tsu_sram_256x64 u_record_store_odd (
    .clk          (clk),
    .enable       (odd_busy || (drain_fire && drain_odd)),
    .write_enable (w_task && w_slot[0]),
    .address      (odd_busy ? w_slot[8:1] : pending_odd_slot[8:1]),
    .write_data   (w_data),
    .read_data    (odd_read_data)
  );

  // Q stage registers
  logic        q_from_pipeline;
  logic        q_odd;
  logic [63:0] q_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= direct || drain_fire;
    end
  end

  always_ff @(posedge clk) begin
    q_from_pipeline <= direct && w_task;
    q_odd <= direct ? w_slot[0] : drain_odd;
    q_slot <= direct ? w_slot : drain_slot;
  end

  logic q_data_clock;

  tsu_clock_gate u_q_data_gate (
    .clk         (clk),
    .enable      (w_task),
    .test_enable (scan_en),
    .gated_clk   (q_data_clock)
  );

  always_ff @(posedge q_data_clock) begin
    q_data <= w_data;
  end

  // destination, F stage
  logic [1:0]  arc_room;
  logic [1:0]  arc_held;
  logic [1:0]  arc_usable;
  logic [1:0]  arc_refill;
  logic        untargeted_arc;
  logic        steer_toggle;
  logic [63:0] record;
  logic        targeted;
  logic        arrival_arc;
  logic        arrival_room;
  logic        untargeted_room;
  logic [3:0]  destination;
  logic [69:0] arrival_entry;

  // The untargeted arc is chosen from registers and the sampler's outputs
  // alone, so the record data only steers a few muxes on its way out. An arc
  // takes an untargeted record only with room, and either with an offer that
  // has allowance, or with no allowance left in the arc while the other arc
  // has none left or no room. With neither arc usable the record bounces to
  // the pending map. An arc with fewer than two units that STEER_MASK leaves
  // open has no fallback.
  assign arc_room = ~queue_full;
  assign arc_held = arc_room & ~steer_spent;

  // In an arc where STEER_MASK names a unit, an empty queue of ours takes the
  // record on the arc's fallback offer while our queue for the other arc holds
  // work, even though the other arc may still have allowance. Otherwise the
  // arc that runs out first leaves its injector idle until the other arc is
  // spent too.
  for (genvar arc = 0; arc < 2; arc++) begin : g_refill
    assign arc_refill[arc] = steer_masked[arc] & steer_fallback[arc] & (queue_count[arc] == 5'd0) &
                             (queue_count[1 - arc] != 5'd0);
  end

  assign arc_usable = arc_room & (steer_allowed | arc_refill |
                                  (steer_spent & ~{arc_held[0], arc_held[1]} & steer_fallback));

  always_comb begin
    if (arc_usable[0] != arc_usable[1]) begin
      untargeted_arc = arc_usable[1];
    end else if (arc_refill[0] != arc_refill[1]) begin
      untargeted_arc = arc_refill[1];
    end else if (steer_allowed[0] != steer_allowed[1]) begin
      untargeted_arc = steer_allowed[1];
    end else if (queue_count[0] != queue_count[1]) begin
      untargeted_arc = queue_count[1] < queue_count[0];
    end else begin
      untargeted_arc = steer_toggle;
    end
  end

  assign record = q_from_pipeline ? q_data : (q_odd ? odd_read_data : even_read_data);
  assign targeted = record[63];

  // The untargeted record's room is picked before the record arrives, so the
  // record's bits only choose between it and the targeted arc's room.
  assign untargeted_room = arc_usable[untargeted_arc];
  assign arrival_arc = targeted ? !record[61] : untargeted_arc;
  assign arrival_room = targeted ? arc_room[!record[61]] : untargeted_room;
  assign accept = q_valid && arrival_room;
  assign steer_ready = q_valid;
  assign bounce = q_valid && !arrival_room;
  assign destination = targeted ? record[62:59] : steer_unit[untargeted_arc];
  assign arrival_entry = {destination, record[58:57], record};

  // The take goes to the sampler one cycle late, from a register, to keep the
  // record data out of the sampler's allowance update.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      steer_take <= 1'b0;
      steer_toggle <= 1'b0;
    end else begin
      steer_take <= accept && !targeted;
      if (accept && !targeted) begin
        steer_toggle <= !steer_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    steer_take_arc <= untargeted_arc;
    steer_take_cost <= record[58:57];
  end

  // ready queues
  for (genvar arc = 0; arc < 2; arc++) begin : g_arc
    tsu_ready_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_ready_queue (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .arrive        (q_valid),
      .accept        (accept && arrival_arc == 1'(arc)),
      .arrival_entry (arrival_entry),
      .ready_valid   (ready_valid[arc]),
      .ready_entry   (ready_entry[arc]),
      .ready_take    (ready_take[arc]),
      .full          (queue_full[arc]),
      .count         (queue_count[arc])
    );
  end

endmodule
