# Functional mode of tsu, times in ps and loads in fF as in the ASAP7 Liberty

# Clocks
set core_period 1176
create_clock -name clk -period $core_period [get_ports clk]

# aclk is divided by two from clk outside the block with its rising edges aligned to clk, so the two clocks
# are timed together and the register paths between them keep their single-cycle checks.
set axi_period 2352
create_clock -name aclk -period $axi_period [get_ports aclk]

set_clock_uncertainty -setup 35 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% instead of the 5% above.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Scan shift is off in this mode. Holding scan_en at 0 selects the functional data input of every scan flop
# and leaves the clock gates to their own enables, and the shift paths are timed in shift.sdc.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set axi_reference [at_mean_arrival aclk]

# Unit task and completion ports
set unit_inputs [get_ports -filter "direction == input" u*]
set unit_outputs [get_ports -filter "direction == output" u*]
set_input_delay {*}$core_reference -max 470 $unit_inputs
set_input_delay {*}$core_reference -min 0 $unit_inputs
set_output_delay {*}$core_reference -max 470 $unit_outputs
set_output_delay {*}$core_reference -min 0 $unit_outputs

# Submission port
set submit_inputs [get_ports -filter "direction == input" sub_*]
set submit_outputs [get_ports -filter "direction == output" sub_*]
set_input_delay {*}$core_reference -max 590 $submit_inputs
set_input_delay {*}$core_reference -min 0 $submit_inputs
set_output_delay {*}$core_reference -max 590 $submit_outputs
set_output_delay {*}$core_reference -min 0 $submit_outputs

# AXI4-Lite port
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi_reference -max 1290 $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set_output_delay {*}$axi_reference -max 1290 $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs

# Resets, half a period outside
set_input_delay {*}$core_reference -max [expr {$core_period / 2}] [get_ports rst_n]
set_input_delay {*}$core_reference -min 0 [get_ports rst_n]
set_input_delay {*}$axi_reference -max [expr {$axi_period / 2}] [get_ports aresetn]
set_input_delay {*}$axi_reference -min 0 [get_ports aresetn]

# Scan ports, half a period outside
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_reference -max [expr {$core_period / 2}] $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_output_delay {*}$core_reference -max [expr {$core_period / 2}] [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]
