# Routing of an ECO's changed nets, every other net held as special wiring

source flow/layout.cfg

# The thread count is pinned here, whatever the command line gives, so that reruns stay within a share of
# the machine.
set_thread_count 4

set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set scratch_def $::env(HELD_DEF)
set routed_def $::env(HELD_ROUTED_DEF)
set report_dir $layout_dir/reports
file mkdir $report_dir

# The session starts from the scratch DEF of flow/held_route.py prepare. Started from a database, the
# same session crashes.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $scratch_def

# Changed nets
set changed {}
set handle [open $::env(HELD_NETS)]
foreach line [split [read $handle] \n] {
  set name [string trim [lindex [split $line #] 0]]
  if {$name ne ""} {
    lappend changed $name
  }
}
close $handle

# Only the listed nets may be left as plain nets, or the router would move other wires too.
set block [ord::get_db_block]
set plain {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend plain [$net getName]
  }
}
if {[lsort $plain] ne [lsort $changed]} {
  error "held_route: plain nets of $scratch_def differ from the list: [lsort $plain]"
}
puts "held_route: [llength $changed] nets to route, [expr {[llength [$block getNets]] - [llength $plain]}] held"

# Global and detailed route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_nets_to_route $changed
global_route -guide_file $layout_dir/held_route.guide -congestion_report_file $report_dir/held_route_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/held_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set all_violations [detailed_route_num_drvs]

# The router also marks the held shapes against each other, since the keep-out of flow/held_route.py widens
# the clock wires in the scratch DEF alone. flow/held_route_drc.tcl counts a violation when one of its sources
# is a listed net, or when it names no net at all.
source flow/held_route_drc.tcl
set report ""
if {$all_violations > 0 || [file exists $report_dir/held_route_drc.rpt]} {
  set handle [open $report_dir/held_route_drc.rpt]
  set report [read $handle]
  close $handle
}
lassign [held_route_drc_count $report $changed] entries violations
if {$entries != $all_violations} {
  error "held_route: the report lists $entries violations, the router counted $all_violations"
}
puts "held_route: $all_violations violations in all, [expr {$all_violations - $violations}] between held shapes alone"

# Checks
set unrouted {}
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
set connected [design_is_routed -verbose]

write_def $routed_def
puts "held_route: $violations violations, [llength $unrouted] listed nets without wire, all pins joined: $connected"
if {$violations > 0 || [llength $unrouted] > 0 || !$connected} {
  error "held_route: the changed nets did not route clean"
}
