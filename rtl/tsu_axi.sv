// AXI4-Lite configuration slave on aclk.
//
// One transaction is handled at a time. From idle we raise awready and wready together once both channels are
// valid, or arready for a read, for one cycle, and then hold the response until it is taken. When reads and
// writes wait together they alternate. Counter and snapshot values come straight from core-domain flops, which is
// safe because aclk is divided from clk with aligned rising edges. While any stage of the AXI reset is low, the core
// sees the reset values of CONTROL, THRESHOLD and STEER_MASK, so a core released first never reads the registers
// before they are reset.
module tsu_axi (
  input  logic             aclk,
  input  logic             reset_n,
  input  logic             reset_sampled_n,
  input  logic             reset_branch_n,
  input  logic             scan_en,
  input  logic             core_ready,
  input  logic             core_reset_sampled_n,
  input  logic [7:0][31:0] counter_value,
  input  logic [15:0][6:0] snapshot,
  output logic [1:0]       inject_enable,
  output logic [6:0]       threshold,
  output logic [15:0]      steer_mask,
  input  logic             axi_awvalid,
  output logic             axi_awready,
  // Registers are decoded by word, and only bytes 0 and 1 of a write hold writable bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      axi_awaddr,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  input  logic [11:0]      axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp
);

  localparam logic [9:0] CONTROL = 10'h000;
  localparam logic [9:0] THRESHOLD = 10'h001;
  localparam logic [9:0] STEER_MASK = 10'h003;
  localparam logic [15:0] STATUS_ID = 16'h5453;

  logic        write_ready;
  logic        settled;
  logic [1:0]  enable_register;
  logic [6:0]  threshold_register;
  logic [15:0] mask_register;
  logic        accept_allowed;
  logic        idle;
  logic        write_request;
  logic        read_request;
  logic        start_write;
  logic        start_read;
  logic        write_fire;
  logic        read_fire;
  logic        prefer_read;
  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic        write_error;
  logic [31:0] read_value;
  logic        read_error;
  logic        read_clk;
  logic        write_response_error;
  logic        read_response_error;

  // Every stage of the AXI reset gates the readies, so they fall before the logic is reset and rise only once it is
  // out of reset, for a reset of any length. core_ready carries the core tree's branch stage in the same way.
  assign settled = reset_sampled_n & reset_branch_n & reset_n;
  assign accept_allowed = core_ready & core_reset_sampled_n & settled;

  // channel arbitration
  assign idle = ~(write_ready | axi_arready | axi_bvalid | axi_rvalid);
  assign write_request = axi_awvalid & axi_wvalid;
  assign read_request = axi_arvalid;
  assign start_write = idle & accept_allowed & write_request & (~read_request | ~prefer_read);
  assign start_read = idle & accept_allowed & read_request & (~write_request | prefer_read);
  assign write_fire = write_ready & axi_awvalid & axi_wvalid;
  assign read_fire = axi_arready & axi_arvalid;

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;

  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      write_ready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
      prefer_read <= 1'b0;
    end else begin
      write_ready <= start_write;
      axi_arready <= start_read;

      if (write_fire) begin
        axi_bvalid <= 1'b1;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end

      if (read_fire) begin
        axi_rvalid <= 1'b1;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end

      if (write_fire) begin
        prefer_read <= 1'b1;
      end else if (read_fire) begin
        prefer_read <= 1'b0;
      end
    end
  end

  // register writes
  assign write_word = axi_awaddr[11:2];
  assign write_error = (write_word != CONTROL) && (write_word != THRESHOLD) && (write_word != STEER_MASK);

  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      enable_register <= 2'b11;
      threshold_register <= 7'h30;
      mask_register <= 16'h0000;
      write_response_error <= 1'b0;
    end else if (write_fire) begin
      if (write_word == CONTROL && axi_wstrb[0]) begin
        enable_register <= axi_wdata[1:0];
      end
      if (write_word == THRESHOLD && axi_wstrb[0]) begin
        threshold_register <= axi_wdata[6:0];
      end
      if (write_word == STEER_MASK && axi_wstrb[0]) begin
        mask_register[7:0] <= axi_wdata[7:0];
      end
      if (write_word == STEER_MASK && axi_wstrb[1]) begin
        mask_register[15:8] <= axi_wdata[15:8];
      end
      write_response_error <= write_error;
    end
  end

  // values seen by the core
  assign inject_enable = settled ? enable_register : 2'b11;
  assign threshold = settled ? threshold_register : 7'h30;
  assign steer_mask = settled ? mask_register : 16'h0000;

  // read decode
  assign read_word = axi_araddr[11:2];

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    case (read_word)
      10'h000: read_value = {30'd0, enable_register};
      10'h001: read_value = {25'd0, threshold_register};
      10'h002: read_value = {STATUS_ID, 15'd0, core_ready};
      10'h003: read_value = {16'd0, mask_register};
      10'h004: read_value = {1'b0, snapshot[3], 1'b0, snapshot[2], 1'b0, snapshot[1], 1'b0, snapshot[0]};
      10'h005: read_value = {1'b0, snapshot[7], 1'b0, snapshot[6], 1'b0, snapshot[5], 1'b0, snapshot[4]};
      10'h006: read_value = {1'b0, snapshot[11], 1'b0, snapshot[10], 1'b0, snapshot[9], 1'b0, snapshot[8]};
      10'h007: read_value = {1'b0, snapshot[15], 1'b0, snapshot[14], 1'b0, snapshot[13], 1'b0, snapshot[12]};
      10'h008: read_value = counter_value[0];
      10'h009: read_value = counter_value[1];
      10'h00A: read_value = counter_value[2];
      10'h00B: read_value = counter_value[3];
      10'h00C: read_value = counter_value[4];
      10'h00D: read_value = counter_value[5];
      10'h00E: read_value = counter_value[6];
      10'h00F: read_value = counter_value[7];
      default: read_error = 1'b1;
    endcase
  end

  tsu_clock_gate u_read_gate (
    .clk         (aclk),
    .enable      (read_fire),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    axi_rdata <= read_value;
  end

  always_ff @(posedge aclk) begin
    if (!reset_n) begin
      read_response_error <= 1'b0;
    end else if (read_fire) begin
      read_response_error <= read_error;
    end
  end

  // OKAY or SLVERR
  assign axi_bresp = {write_response_error, 1'b0};
  assign axi_rresp = {read_response_error, 1'b0};

endmodule
