# Constraint coverage of the stitched design in one mode, and its netlist

source flow/layout.cfg
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set mode $::env(MODE)

read_db $layout_dir/stitch.odb
source flow/libraries.tcl
source $platform_dir/setRC.tcl

# The scan inputs only reach the chains, so an unstitched flop would show here as an unconstrained SI pin.
read_sdc constraints/$mode.sdc
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
puts "constraints: mode $mode checked"

# Netlist for the equivalence check, without the physical-only cells
if {$mode eq "func"} {
  write_verilog -remove_cells {TAPCELL_* FILLER*} $layout_dir/stitch.v
}
