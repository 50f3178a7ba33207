// Round-robin arbiter over the sixteen receive buffers
module tsu_bank_arbiter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [15:0] request,
  input  logic        advance,
  output logic [15:0] grant
);

  logic [15:0] priority_mask;
  logic [15:0] masked_request;
  logic [15:0] masked_grant;
  logic [15:0] plain_grant;

  // lowest request at or after the pointer, else the lowest overall
  assign masked_request = request & priority_mask;
  assign masked_grant = masked_request & (~masked_request + 16'd1);
  assign plain_grant = request & (~request + 16'd1);
  assign grant = (masked_request != '0) ? masked_grant : plain_grant;

  // pointer moves past the winner
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_mask <= '1;
    end else if (advance) begin
      priority_mask <= ~((grant << 1) - 16'd1);
    end
  end

endmodule
