// Submission port and command transport to the banks.
//
// Commands are decoded as they are accepted. Rejected ones raise event_error_command and go no further, and good
// ones enter a four-entry buffer. The head leaves for its bank through a registered cmd_valid and cmd_data when that
// bank has a command-queue credit and every earlier command to the other bank has issued there, which we see as
// the other bank holding all four credits. That keeps submission order across the banks.
module tsu_submit (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic        sub_valid,
  // Bits 125:82 carry nothing for either command.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] sub_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        sub_ready,
  output logic [1:0]  cmd_valid,
  output logic [81:0] cmd_data,
  input  logic [1:0]  cmd_issued,
  output logic        event_error_command
);

  localparam int DEPTH = 4;

  logic             is_task;
  logic             is_context;
  logic             reject;
  logic             handshake;
  logic             push;
  logic [82:0]      decoded;
  logic [82:0]      entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic [82:0]      head;
  logic             head_bank;
  logic             issue;
  logic             command_clk;
  logic [1:0][2:0]  credit;

  // decode
  assign is_task = sub_data[127:126] == 2'b01;
  assign is_context = sub_data[127:126] == 2'b10;
  assign reject = ~is_task & ~(is_context & (sub_data[48:46] <= 3'd4));
  assign handshake = sub_valid & sub_ready;
  assign push = handshake & ~reject;

  // entry: {bank, kind, id[8:0], count[7:0], data[63:0]}
  always_comb begin
    if (is_task) begin
      decoded = {sub_data[73], 1'b0, sub_data[72:64], sub_data[81:74], sub_data[63:0]};
    end else begin
      decoded = {sub_data[72], 1'b1, 1'b0, sub_data[71:64], 8'd0, sub_data[63:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_error_command <= 1'b0;
    end else begin
      event_error_command <= handshake & reject;
    end
  end

  // command buffer
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    tsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    logic [82:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= decoded;
    end

    assign entry[index] = stored;
  end

  assign head = entry[read_pointer];
  assign head_bank = head[82];
  assign count_next = count + 3'(push) - 3'(issue);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      sub_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(issue);
      count <= count_next;
      sub_ready <= core_ready & (count_next != 3'(DEPTH));
    end
  end

  // issue with the cross-bank order rule
  assign issue = (count != 3'd0) && credit[head_bank] != 3'd0 && credit[~head_bank] == 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid <= 2'b00;
    end else begin
      cmd_valid[0] <= issue & ~head_bank;
      cmd_valid[1] <= issue & head_bank;
    end
  end

  tsu_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_data <= head[81:0];
  end

  // bank credits
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!reset_n) begin
        credit[bank] <= 3'(DEPTH);
      end else begin
        credit[bank] <= credit[bank] - 3'(issue && head_bank == 1'(bank)) + 3'(cmd_issued[bank]);
      end
    end
  end

endmodule
