// Completion port of one unit.
//
// The port register is a two-entry skid buffer, so cpl_ready can come straight from a flop and still take the
// word that arrives on the edge where it falls. The head entry drives the transport to the banks directly and is
// offered to bank cpl_data[8] in the cycle after capture, gated only by that bank's credit count. Each bank holds
// two receive-buffer entries for this port and returns a registered credit pulse as it frees one.
module tsu_cpl_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic        cpl_valid,
  input  logic [31:0] cpl_data,
  output logic        cpl_ready,
  output logic [1:0]  send_valid,
  output logic [18:0] send_data,
  input  logic [1:0]  credit_return
);

  // entry: {reserved_nonzero, producer[9:0], bank, context_index[7:0]}
  logic [19:0] incoming;
  logic [19:0] head_entry;
  logic [19:0] head_next;
  logic [19:0] second_entry;
  logic        head_valid;
  logic        second_valid;
  logic        head_valid_next;
  logic        second_valid_next;
  logic        head_load;
  logic        second_load;
  logic        head_clk;
  logic        second_clk;
  logic        push;
  logic        pop;
  logic [1:0][1:0] credit;

  assign incoming = {|cpl_data[31:19], cpl_data[18:0]};
  assign push = cpl_valid & cpl_ready;

  // transport to the banks
  assign send_valid[0] = head_valid & ~head_entry[8] & (credit[0] != 2'd0);
  assign send_valid[1] = head_valid & head_entry[8] & (credit[1] != 2'd0);
  assign send_data = {head_entry[19:9], head_entry[7:0]};
  assign pop = send_valid[0] | send_valid[1];

  // skid buffer moves
  assign head_load = (push & (~head_valid | (pop & ~second_valid))) | (pop & second_valid);
  assign head_next = (pop & second_valid) ? second_entry : incoming;
  assign second_load = push & head_valid & (~pop | second_valid);
  assign head_valid_next = head_valid ? (~pop | second_valid | push) : push;
  assign second_valid_next = second_load | (second_valid & ~pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      cpl_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
      cpl_ready <= core_ready & ~second_valid_next;
    end
  end

  // entry storage
  tsu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= head_next;
  end

  tsu_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_entry <= incoming;
  end

  // credits per bank
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!reset_n) begin
        credit[bank] <= 2'd2;
      end else begin
        credit[bank] <= credit[bank] - 2'(send_valid[bank]) + 2'(credit_return[bank]);
      end
    end
  end

endmodule
