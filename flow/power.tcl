# Power grid

source flow/layout.cfg
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
read_db $layout_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

source flow/power_grid.tcl
pdngen

# Every shape and macro supply pin must reach the M9 pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $layout_dir/power_$net.rpt
}

write_db $layout_dir/power.odb
write_def $layout_dir/power.def
