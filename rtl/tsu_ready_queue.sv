// Arc ready queue in flops, with a bypass from the arriving record to the injector
module tsu_ready_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        arrive,
  input  logic        accept,
  input  logic [69:0] arrival_entry,
  output logic        ready_valid,
  output logic [69:0] ready_entry,
  input  logic        ready_take,
  output logic        full,
  output logic [4:0]  count
);

  logic [69:0] entry [DEPTH];
  logic [3:0]  head;
  logic [3:0]  tail;
  logic        empty;
  logic        push;
  logic        pop;
  logic [4:0]  next_count;
  logic [69:0] head_entry;

  // Every arriving record is written into the free tail entry of both arc
  // queues, and only the accepting queue advances its tail. This keeps the
  // entry clock enables on registers, off the late record data.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clock;
    logic [69:0] value;

    tsu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (arrive && !full && tail == 4'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= arrival_entry;
    end

    assign entry[index] = value;
  end

  // head or bypass
  always_comb begin
    head_entry = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_entry = head_entry | (entry[index] & {70{head == 4'(index)}});
    end
  end

  assign ready_valid = !empty || accept;
  assign ready_entry = empty ? arrival_entry : head_entry;

  // pointers and count
  assign pop = ready_take && !empty;
  assign push = accept && !(empty && ready_take);

  // The count moves by one at most, so the three outcomes are prepared from
  // registers and the late push and pop (record data, injector take) only
  // select one of them.
  logic [4:0] count_up;
  logic [4:0] count_down;
  logic       step_up;
  logic       step_down;

  assign count_up = count + 5'd1;
  assign count_down = count - 5'd1;
  assign step_up = push && !pop;
  assign step_down = pop && !push;
  assign next_count = step_up ? count_up : (step_down ? count_down : count);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      empty <= 1'b1;
      full <= 1'b0;
    end else begin
      if (pop) begin
        head <= (head == 4'(DEPTH - 1)) ? '0 : head + 4'd1;
      end
      if (push) begin
        tail <= (tail == 4'(DEPTH - 1)) ? '0 : tail + 4'd1;
      end
      count <= next_count;
      empty <= step_up ? 1'b0 : (step_down ? count == 5'd1 : empty);
      full <= step_up ? count == 5'(DEPTH - 1) : (step_down ? 1'b0 : full);
    end
  end

endmodule
