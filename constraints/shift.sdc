# Scan shift mode of tsu, times in ps and loads in fF as in the ASAP7 Liberty

# Clocks
# The tester drives both clock ports at the shift rate with their rising edges aligned, so chains of either
# domain and the paths between them are timed together.
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name aclk -period $shift_period [get_ports aclk]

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

# Holding scan_en at 1 selects the scan input of every scan flop and opens every clock gate through its test
# enable, which is the shift state. Capture cycles run at the functional clocks and are covered by func.sdc.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, half the shift period outside, counted from the mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set axi_reference [at_mean_arrival aclk]
set outside [expr {$shift_period / 2}]

# Scan ports
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_reference -max $outside $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_output_delay {*}$core_reference -max $outside [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]

# Resets
set_input_delay {*}$core_reference -max $outside [get_ports rst_n]
set_input_delay {*}$core_reference -min 0 [get_ports rst_n]
set_input_delay {*}$axi_reference -max $outside [get_ports aresetn]
set_input_delay {*}$axi_reference -min 0 [get_ports aresetn]

# Unit and submission ports
set core_inputs [get_ports -filter "direction == input" {u* sub_*}]
set core_outputs [get_ports -filter "direction == output" {u* sub_*}]
set_input_delay {*}$core_reference -max $outside $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max $outside $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# AXI4-Lite port
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi_reference -max $outside $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set_output_delay {*}$axi_reference -max $outside $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs
