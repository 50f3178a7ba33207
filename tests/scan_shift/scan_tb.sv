// Scan shift through every chain of a stitched netlist, written out for the runner to compare
module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

`ifndef SCAN_CYCLES
  `define SCAN_CYCLES 0
`endif
  localparam int CYCLES = `SCAN_CYCLES;
  localparam int CHAINS = 16;
  localparam int UNITS = 16;
  localparam real PERIOD = 10.0;
  localparam real GUARD = 0.5;

  // Both clock pins get the one shift clock, as on the tester.
  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always begin
    #(PERIOD / 2.0);
    clock = 1'b1;
    #(PERIOD / 2.0);
    clock = 1'b0;
  end

  // functional inputs held idle
  logic [UNITS-1:0] idle_bits = '0;
  logic [31:0] idle_word = '0;
  logic [127:0] idle_command = '0;

`define UNIT_PORTS(n) \
    .u``n``_task_valid (), .u``n``_task_data (), .u``n``_task_ready (idle_bits[n]), \
    .u``n``_cpl_valid (idle_bits[n]), .u``n``_cpl_data (idle_word), .u``n``_cpl_ready (),

  tsu dut (
    `UNIT_PORTS(0) `UNIT_PORTS(1) `UNIT_PORTS(2) `UNIT_PORTS(3)
    `UNIT_PORTS(4) `UNIT_PORTS(5) `UNIT_PORTS(6) `UNIT_PORTS(7)
    `UNIT_PORTS(8) `UNIT_PORTS(9) `UNIT_PORTS(10) `UNIT_PORTS(11)
    `UNIT_PORTS(12) `UNIT_PORTS(13) `UNIT_PORTS(14) `UNIT_PORTS(15)
    .clk (clock), .aclk (clock), .rst_n (1'b1), .aresetn (1'b1),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out),
    .sub_valid (1'b0), .sub_data (idle_command), .sub_ready (),
    .axi_awvalid (1'b0), .axi_awready (), .axi_awaddr (12'd0),
    .axi_wvalid (1'b0), .axi_wready (), .axi_wdata (idle_word), .axi_wstrb (4'd0),
    .axi_bvalid (), .axi_bready (1'b1), .axi_bresp (),
    .axi_arvalid (1'b0), .axi_arready (), .axi_araddr (12'd0),
    .axi_rvalid (), .axi_rready (1'b1), .axi_rdata (), .axi_rresp ()
  );

`undef UNIT_PORTS

  // Each cycle a random bit goes into every chain after the falling edge, and every chain output is sampled
  // just ahead of the rising edge.
  string shifted_in [CHAINS];
  string shifted_out [CHAINS];

  function automatic string bit_text(logic value);
    return value === 1'b0 ? "0" : value === 1'b1 ? "1" : "x";
  endfunction

  initial begin
    if (CYCLES <= 0) begin
      $error("scan_shift: SCAN_CYCLES is not set");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifted_in[chain] = "";
      shifted_out[chain] = "";
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      scan_in = CHAINS'($urandom);
      #(PERIOD / 2.0 - GUARD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_in[chain] = {shifted_in[chain], bit_text(scan_in[chain])};
        shifted_out[chain] = {shifted_out[chain], bit_text(scan_out[chain])};
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d in %s", chain, shifted_in[chain]);
      $display("scan_shift: chain %0d out %s", chain, shifted_out[chain]);
    end
    $display("scan_shift: %0d cycles shifted", CYCLES);
    $finish;
  end

endmodule
