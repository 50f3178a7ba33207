# Placement

source flow/layout.cfg
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
set report_dir $layout_dir/reports
file mkdir $report_dir

read_db $layout_dir/scan.odb
source flow/libraries.tcl
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Repair
# The functional constraints hold scan_en by case analysis, and repair leaves such nets alone
# unless -case_ports is given, so this is where scan_en gets its buffer tree.
estimate_parasitics -placement
repair_design -case_ports

# Legal placement
detailed_placement
improve_placement
check_placement -report_file_name $report_dir/place_legality.rpt

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $report_path_count -fields {slew cap fanout} \
  -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.rpt
report_wns -digits 1
report_tns -digits 1
report_wns -digits 1 > $report_dir/place_summary.rpt
report_tns -digits 1 >> $report_dir/place_summary.rpt
report_design_area >> $report_dir/place_summary.rpt

# Reports of the layout tool's own, from the hook that its make include names
if {[info exists ::env(PLACE_REPORT_HOOK)]} {
  source $::env(PLACE_REPORT_HOOK)
}

source flow/region_density.tcl

write_db $layout_dir/place.odb
write_def $layout_dir/place.def
write_verilog $layout_dir/place.v
