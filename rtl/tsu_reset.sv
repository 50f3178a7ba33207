// Reset sampling and distribution for both clock domains.
//
// rst_n is sampled by one register at the west edge and fanned out through a branch stage and a leaf stage, so
// every region's logic enters and leaves reset on the third edge after rst_n is sampled. aresetn goes through a
// chain of the same depth on aclk. The sampled and branch stages are also brought out, because the port ready
// registers must drop before the leaves assert and stay low until the leaves release, whatever the reset's length
// (no handshake on the edge at which the logic behind a port is reset).
//
// Core leaves:
//   0..7  unit column c (station and completion port of units c and c + 8)
//   8     bank 0
//   9     bank 1
//   10    injectors and sampler, in the band between the bank rows
//   11    submission, counters and core_ready, at the west edge
// Branches: west feeds columns 0..2 and leaf 11, centre feeds columns 3..4 and leaves 8..10, east feeds 5..7.
module tsu_reset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk,
  input  logic        aresetn,
  output logic        core_reset_sampled_n,
  output logic        core_reset_branch_n,
  output logic [11:0] core_reset_n,
  output logic        axi_reset_sampled_n,
  output logic        axi_reset_branch_n,
  output logic        axi_reset_n
);

  logic branch_west_n;
  logic branch_centre_n;
  logic branch_east_n;

  // core tree
  always_ff @(posedge clk) begin
    core_reset_sampled_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    branch_west_n <= core_reset_sampled_n;
    branch_centre_n <= core_reset_sampled_n;
    branch_east_n <= core_reset_sampled_n;
  end

  always_ff @(posedge clk) begin
    core_reset_n[0] <= branch_west_n;
    core_reset_n[1] <= branch_west_n;
    core_reset_n[2] <= branch_west_n;
    core_reset_n[3] <= branch_centre_n;
    core_reset_n[4] <= branch_centre_n;
    core_reset_n[5] <= branch_east_n;
    core_reset_n[6] <= branch_east_n;
    core_reset_n[7] <= branch_east_n;
    core_reset_n[8] <= branch_centre_n;
    core_reset_n[9] <= branch_centre_n;
    core_reset_n[10] <= branch_centre_n;
    core_reset_n[11] <= branch_west_n;
  end

  assign core_reset_branch_n = branch_west_n;

  // AXI chain
  always_ff @(posedge aclk) begin
    axi_reset_sampled_n <= aresetn;
    axi_reset_branch_n <= axi_reset_sampled_n;
    axi_reset_n <= axi_reset_branch_n;
  end

endmodule
