# Global route, repair, antennas, detailed route, fill and the routed views

source flow/layout.cfg
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
set report_dir $layout_dir/reports
file mkdir $report_dir

read_db $layout_dir/cts.odb

# Corners
define_corners ss ff
set lib_dir $platform_dir/lib/NLDM
foreach {corner suffix} {ss SS ff FF} {
  foreach flavor $vt_flavors {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavor}VT_${suffix}_nldm_*.lib*]] {
      if {![string match *FAKE* $lib]} {
        read_liberty -corner $corner $lib
      }
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# Constraints with the tree, scan_en free for hold as in the clock tree stage
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -setup -from [get_ports $scan_enable_port]

# Wire values
# The platform leaves M8 and M9 without resistance, which stops any drop analysis of the mesh.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimates on global routes from the extraction rules
# With the layer values above, the global routes clock the clk registers 55 ps later at SS and 35 ps later
# at FF than extraction of the routed block does, and leave the small aclk tree where it will be, so paths
# from aclk into clk read about 40 ps short of hold at FF and were padded. The hook given in ESTIMATE_RULES
# has the estimates follow the extraction rules instead.
if {[info exists ::env(ESTIMATE_RULES)]} {
  source $::env(ESTIMATE_RULES)
}

proc report_stage {stage} {
  global report_dir
  set summary [open $report_dir/${stage}_summary.rpt w]
  foreach {corner side} {ss max ss min ff min} {
    set line [format "%s %s wns %.1f tns %.1f" $corner $side [worst_slack -$side -corner $corner] \
      [total_negative_slack -$side -corner $corner]]
    puts $summary $line
    puts "$stage: $line"
  }
  close $summary
}

# Global route
# The router stops with an error on overflow, which ends the stage.
global_route -guide_file $layout_dir/route.guide -congestion_report_file $report_dir/groute_congestion.rpt
estimate_parasitics -global_routing
report_stage groute_before_repair

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup
# Hold
# Hold is repaired here once, on global routes, and not on the placement's estimates as well: cells padded
# there to the margin fell under it again on these wires and were padded a second time. The delay cells,
# barred with the other fractional drives, are freed for hold alone. A hook given in HOLD_REPAIR runs
# the repair with what the router offers for it.
set hold_margin 5
# Hold repair keeps the setup slack of every path above 1.0's +78.8 ps at SS. Release 1.1's repair put an
# 87 ps delay cell on the output of u_axi.threshold[0], which fed both the read-back that needed it and the
# sampler's worst path.
set hold_setup_margin 80
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L}]
if {[info exists ::env(HOLD_REPAIR)]} {
  source $::env(HOLD_REPAIR)
} else {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
}
set_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L}]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_repair.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count $report_path_count -fields {slew cap fanout} -digits 1 \
  > $report_dir/groute_setup.rpt
report_checks -path_delay min -group_path_count $report_path_count -scenes ff -digits 1 \
  > $report_dir/groute_hold.rpt
report_stage groute

write_db $layout_dir/groute.odb
write_def $layout_dir/groute.def

# Antennas
# The kit's technology LEF has no antenna rules and no diode cell, so the check is expected to
# stay empty. Should rules appear, repair by jumpers keeps the diode-free cell set.
check_antennas -report_file $report_dir/antenna_groute.rpt
if {[ant::antenna_violation_count] > 0} {
  repair_antennas -jumper_only
}

# Detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/antenna_route.rpt

write_db $layout_dir/route.odb

# Repair on extracted wires
# Global-route estimates read hold a few ps better at the fast corner than the extracted wires do.
# A hook given in ROUTE_REPAIR repairs the routed design with what the router offers for it.
if {[info exists ::env(ROUTE_REPAIR)]} {
  source $::env(ROUTE_REPAIR)
  check_antennas -report_file $report_dir/antenna_repair.rpt
}

# Fill
# Each threshold flavour has its own implant, so every flavour in the rows needs its own fillers.
set fillers {}
foreach flavor $vt_flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -report_file_name $report_dir/routed_legality.rpt

# Routed views
# They are written before extraction, which drops the router's patches from the database.
write_db $layout_dir/routed.odb
write_def $layout_dir/routed.def
write_verilog -remove_cells {TAPCELL_* FILLER*} $layout_dir/routed.v

# Timing on extracted wires
# The kit has one set of extraction rules, so both corners read the same SPEF, each for itself.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/routed.spef
read_spef -corner ss $layout_dir/routed.spef
read_spef -corner ff $layout_dir/routed.spef
report_checks -path_delay max -group_path_count $report_path_count -fields {slew cap fanout} -digits 1 \
  > $report_dir/routed_setup.rpt
report_checks -path_delay min -group_path_count $report_path_count -scenes ff -digits 1 \
  > $report_dir/routed_hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/routed_electrical.rpt
report_clock_skew -digits 1 > $report_dir/routed_skew.rpt
report_stage routed
