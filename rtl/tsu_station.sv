// Ring station of one unit.
//
// A valid flit addressed to this unit is written into the eject queue on the edge it arrives and leaves an empty
// slot behind. When the queue is full the flit stays on the ring and comes round again. The queue feeds a
// two-entry output buffer whose head drives the task port straight from flops. A word read while the buffer is
// filling can miss it if the unit stalls, and it is then read again, so the macro output is only ever used in the
// cycle after its read.
module tsu_station #(
  parameter int UNIT = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic [71:0] flit_in,
  output logic [71:0] flit_out,
  output logic        task_valid,
  output logic [63:0] task_data,
  input  logic        task_ready,
  output logic [6:0]  occupancy,
  output logic        eject,
  output logic        eject_untargeted
);

  localparam logic [3:0] UNIT_ID = 4'(UNIT);

  logic        eject_now;
  logic        slot_valid;
  logic [70:0] slot_body;
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [5:0]  read_pointer_next;
  logic [5:0]  read_address;
  logic        read_issue;
  logic        read_in_flight;
  logic [63:0] queue_word;
  logic        head_valid;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        pop;
  logic        capture;
  logic        head_load;
  logic        head_write;
  logic        spare_write;
  logic [63:0] head_source;
  logic        head_clk;
  logic        spare_clk;
  logic        slot_clk;

  // eject decision
  // The queue is full exactly when bit 6 of the count is set, because the count never exceeds 64.
  assign eject_now = reset_n & flit_in[71] & (flit_in[67:64] == UNIT_ID) & ~occupancy[6];

  // ring slot
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= flit_in[71] & ~eject_now;
    end
  end

  // The body of an empty slot is never read, so the body flops are clocked only when a flit arrives.
  tsu_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (flit_in[71]),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_body <= flit_in[70:0];
  end

  assign flit_out = {slot_valid, slot_body};

  // eject queue
  tsu_sram_64x64 u_eject_queue (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_address),
    .read_data     (queue_word),
    .write_enable  (eject_now),
    .write_address (write_pointer),
    .write_data    (flit_in[63:0]),
    .write_mask    ({64{1'b1}})
  );

  // queue reads
  // The word in flight is always the oldest one still counted in the queue, and the next read follows it only
  // while the spare entry is free, so the word in flight is sure to be captured. Neither read can meet the write
  // address, because the count leaves out the word written on the same edge.
  assign read_pointer_next = read_pointer + 6'd1;
  assign read_address = read_in_flight ? read_pointer_next : read_pointer;
  assign read_issue = core_ready & ~spare_valid & (read_in_flight ? (occupancy > 7'd1) : (occupancy != 7'd0));

  // output buffer moves
  assign pop = head_valid & task_ready;
  assign capture = read_in_flight & (~spare_valid | pop);
  assign head_load = ~head_valid | pop;
  assign head_write = head_load & (spare_valid | capture);
  assign spare_write = capture & head_valid & (spare_valid == pop);
  assign head_source = spare_valid ? spare_data : queue_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      read_in_flight <= 1'b0;
      occupancy <= 7'd0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      eject <= 1'b0;
      eject_untargeted <= 1'b0;
    end else begin
      if (eject_now) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (capture) begin
        read_pointer <= read_pointer_next;
      end
      read_in_flight <= read_issue;

      if (eject_now & ~capture) begin
        occupancy <= occupancy + 7'd1;
      end else if (capture & ~eject_now) begin
        occupancy <= occupancy - 7'd1;
      end

      if (head_load) begin
        head_valid <= spare_valid | capture;
      end
      if (spare_valid) begin
        spare_valid <= ~pop | capture;
      end else begin
        spare_valid <= head_valid & ~pop & capture;
      end

      eject <= eject_now;
      eject_untargeted <= eject_now & ~flit_in[63];
    end
  end

  // buffer entries
  tsu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_write),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  tsu_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_write),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    task_data <= head_source;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= queue_word;
  end

  assign task_valid = head_valid;

  // reads never meet the write
  read_apart_from_write: assert property (@(posedge clk) disable iff (!reset_n)
    read_issue && eject_now |-> read_address != write_pointer);

endmodule
