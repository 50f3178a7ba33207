// Event counters read over AXI.
//
// Each counter first registers the number of its events in the cycle and adds that count one edge later, which
// keeps the wide popcount of the ejection pulses and the 32-bit adder in separate cycles. A counter therefore
// shows an event two edges after its pulse. All counters wrap.
module tsu_counters (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [1:0]       event_inject,
  input  logic [15:0]      event_eject,
  input  logic [1:0]       event_retarget,
  input  logic [1:0]       event_decrement,
  input  logic [1:0]       event_error_context,
  input  logic [1:0]       event_error_producer,
  input  logic [1:0]       event_error_counter,
  input  logic [2:0]       event_error_command,
  output logic [7:0][31:0] counter_value
);

  logic [4:0]      eject_count;
  logic [4:0]      eject_increment;
  logic [1:0]      inject_increment;
  logic [1:0]      retarget_increment;
  logic [1:0]      decrement_increment;
  logic [1:0]      context_error_increment;
  logic [1:0]      producer_error_increment;
  logic [1:0]      counter_error_increment;
  logic [1:0]      command_error_increment;
  logic [7:0][4:0] increment;

  // events this cycle
  always_comb begin
    eject_count = 5'd0;
    for (int unit = 0; unit < 16; unit++) begin
      eject_count = eject_count + 5'(event_eject[unit]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eject_increment <= 5'd0;
      inject_increment <= 2'd0;
      retarget_increment <= 2'd0;
      decrement_increment <= 2'd0;
      context_error_increment <= 2'd0;
      producer_error_increment <= 2'd0;
      counter_error_increment <= 2'd0;
      command_error_increment <= 2'd0;
    end else begin
      eject_increment <= eject_count;
      inject_increment <= 2'(event_inject[0]) + 2'(event_inject[1]);
      retarget_increment <= 2'(event_retarget[0]) + 2'(event_retarget[1]);
      decrement_increment <= 2'(event_decrement[0]) + 2'(event_decrement[1]);
      context_error_increment <= 2'(event_error_context[0]) + 2'(event_error_context[1]);
      producer_error_increment <= 2'(event_error_producer[0]) + 2'(event_error_producer[1]);
      counter_error_increment <= 2'(event_error_counter[0]) + 2'(event_error_counter[1]);
      command_error_increment <= 2'(event_error_command[0]) + 2'(event_error_command[1]) + 2'(event_error_command[2]);
    end
  end

  // register map order
  assign increment[0] = 5'(inject_increment);
  assign increment[1] = eject_increment;
  assign increment[2] = 5'(retarget_increment);
  assign increment[3] = 5'(decrement_increment);
  assign increment[4] = 5'(context_error_increment);
  assign increment[5] = 5'(producer_error_increment);
  assign increment[6] = 5'(counter_error_increment);
  assign increment[7] = 5'(command_error_increment);

  // accumulate
  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (!reset_n) begin
        counter_value[index] <= 32'd0;
      end else begin
        counter_value[index] <= counter_value[index] + 32'(increment[index]);
      end
    end
  end

endmodule
