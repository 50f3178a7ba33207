# Clock table and timing summary of release 1.2's patched block, one corner a session

source flow/layout.cfg
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set corner [string toupper $::env(TIMING_CORNER)]
read_db $layout_dir/final.odb
source flow/libraries.tcl
read_spef $layout_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# aclk registers of release 1.1 against the mask flops' branch
set block [ord::get_db_block]
set base_sum 0.0
set base_count 0
set branch {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [[$clock_pin getNet] getName]
  set pin [get_pins "[$inst getName]/CLK"]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  if {[string match "clknet_leaf_*_aclk" $net]} {
    set base_sum [expr {$base_sum + $arrival}]
    incr base_count
  } elseif {[string match "steer_clock_*" $net]} {
    lappend branch [list [$inst getName] $net $arrival $slew]
  }
}
if {$base_count == 0 || [llength $branch] != 16} {
  puts "eco_report: FAIL, $base_count aclk registers and [llength $branch] mask flops found"
  exit 1
}
set mean [expr {$base_sum / $base_count}]
puts [format "eco_report: %s aclk registers' mean arrival %.1f ps (%d registers)" $corner $mean $base_count]
foreach entry [lsort -index 2 -real $branch] {
  lassign $entry name net arrival slew
  puts [format "eco_report: %s %s %s arrival %.1f ps (%+.1f) slew %.1f ps" $corner $name $net $arrival \
    [expr {$arrival - $mean}] $slew]
}

# Worst paths
puts [format "eco_report: %s setup %.1f ps hold %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 1 -digits 1 > $layout_dir/reports/eco_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 > $layout_dir/reports/eco_${corner}_hold.rpt
