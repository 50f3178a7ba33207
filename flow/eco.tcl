# ECO on the routed block: hold at one corner, timed alone

source flow/layout.cfg
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
set report_dir $layout_dir/reports
file mkdir $report_dir

# The stage runs twice, at FF on the routed block and then at SS on the result.
set corner [expr {[info exists ::env(ECO_CORNER)] ? $::env(ECO_CORNER) : "FF"}]
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "routed"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "final"}]
set corner_name [string tolower $corner]
read_db $layout_dir/$eco_input.odb

# One corner alone
# The port budgets take their reference pin from the mean clock arrival of the corner that is loaded.
# With both corners in one session the route stage times the fast corner's port paths against the slow
# corner's pin, which read a scan input 7 ps better than a session of its own does.
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -setup -from [get_ports $scan_enable_port]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $layout_dir/$eco_input.spef

# Port budgets and the SDC are in ps. Hold must stay at or above 0 at sign-off, whose own extraction read the
# worst ends 2.5 to 3 ps tighter than this session, and the detailed route after the delay cells left the worst
# end 1.4 ps under the target (record hold-2.0), so the target leaves about 4 ps on top of both. Release 1.1
# aimed at 10.5 ps, which took 485 delay cells on a netlist padded by the estimates of the time.
# At SS the sign-off read the slow-slew port paths into the completion ports' skid registers up to 8.1 ps
# tighter than this session, from 15% less wire and pin capacitance on the input buffer's net (run
# signoff-pre-2.2 in record signoff-2.2), so the slow pass aims 4 ps above that.
set hold_target [dict get {FF 8.0 SS 12.0} $corner]
set before [worst_slack -min]
puts [format "eco: %s hold before %.1f ps, target %.1f ps" $corner_name $before $hold_target]
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/eco_${corner_name}_hold_before.rpt

# Hold repair by delay cells
# Each endpoint under the target gets a delay cell in front of its own pin, so other loads of the net keep
# their timing. The router's own hold repair added some 500 buffers for two failing endpoints, so the
# edit is made by hand, in rounds, with unchanged cells locked while the new ones are legalised.
set block [ord::get_db_block]
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# Port buffers
# Timing repair can take an input port's buffer out again, so every input whose net reaches logic other
# than buffers, delay cells or inverters gets one here, beside its pin. So does an input whose buffer
# repair has moved away from the pin: a slew buffer 120 um from sub_data[54] gave that pin 27 fF in the
# Liberty model, where the chip's budget holds inputs to 23.6 fF. The clock ports keep their trees.
# A reach of 10 um buffered 205 inputs, mostly completion data whose input buffer stood 10 to 30 um in from
# the pin, and the new buffers crowded M6 at the north pins of units 1 and 2 so much that the ECO's detailed
# route did not close (record signoff-2.0-refill). A reach of 40 um buffered 46 inputs on the routed block
# of that record (33 on the block before its last route repair), and 40 um of wire keeps a pin well under
# the 23.6 fF budget.
set port_buffer_reach 40.0
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk aclk}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set micron [$block getDbUnitsPerMicron]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
  set logic_loads 0
  set farthest 0.0
  foreach load $loads {
    if {![regexp {^(BUF|HB|INV)} [[[$load getInst] getMaster] getName]]} {
      incr logic_loads
    }
    lassign [$load getAvgXY] found load_x load_y
    if {$found} {
      set distance [expr {(abs($load_x / $micron - [lindex $location 0]) + abs($load_y / $micron - [lindex $location 1]))}]
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  if {$logic_loads == 0 && $farthest <= $port_buffer_reach} {
    continue
  }
  puts [format "eco: buffer for %s, %d logic loads, farthest load %.1f um" [$bterm getName] $logic_loads $farthest]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -location $location \
    -buffer_name eco_port_$port_buffers -net_name eco_port_net_$port_buffers
  incr port_buffers
}
puts "eco: $port_buffers input ports buffered"
# The delay cell is sized to the shortfall, about 10 ps a step at FF, so most ends take one cell. Passes at SS
# are numbered on from those at FF, so that the cells' names stay unique.
set delay_cells {9 HB1xp67_ASAP7_75t_L 17 HB2xp67_ASAP7_75t_L 25 HB3xp67_ASAP7_75t_L inf HB4xp67_ASAP7_75t_L}
proc pad_hold_ends {pass} {
  global hold_target delay_cells
  set added 0
  unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L}]
  for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      break
    }
    foreach end $ends {
      set pin [get_property $end endpoint]
      set shortfall [expr {$hold_target - [get_property $end slack]}]
      foreach {limit delay_cell} $delay_cells {
        if {$shortfall <= $limit} {
          break
        }
      }
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold_${pass}_$added \
        -net_name eco_hold_net_${pass}_$added
      incr added
    }
    puts "eco: pass $pass round $round, [llength $ends] endpoints under the target"
  }
  set_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L}]
}

# New cells are legalised with the old ones locked, and only the nets of new cells are routed again.
proc route_new_cells {old_cells} {
  set block [ord::get_db_block]
  set new_cells [lmap inst [$block getInsts] { expr {[dict exists $old_cells [$inst getName]] ? [continue] : $inst} }]
  foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name]} {
      $inst setPlacementStatus [dict get $old_cells $name]
    }
  }
  set touched [dict create]
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $new_cells] cells added, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::report_dir/eco_drc.rpt -verbose 1

  # A detailed route that ends with violations is run again from its own wires. On the first build of the
  # refill netlist the first call left 133 spacing faults on M6 among the completion ports of units 1 and 2.
  for {set retry 1} {$retry <= 2 && [detailed_route_num_drvs] > 0} {incr retry} {
    puts "eco: [detailed_route_num_drvs] routing violations left, detailed route again ($retry)"
    detailed_route -output_drc $::report_dir/eco_drc.rpt -verbose 1
  }
  if {[detailed_route_num_drvs] > 0} {
    puts "eco: FAIL, [detailed_route_num_drvs] routing violations left"
    exit 1
  }
}

set first_pass [dict get {FF 1 SS 3} $corner]
pad_hold_ends $first_pass
route_new_cells $old_cells

# Second pass on the extracted routes
# Rerouting a padded net can shorten the wire to a load that kept its timing: the first build at an 8 ps target
# left a write-data input of eject queue 11 at -2.8 ps, on a net whose flop load had been padded. Ends under
# the floor after extraction get one more pass, and its detailed route touches only their nets.
set hold_floor [expr {$hold_target - 3.0}]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/eco_${corner_name}_pass1.spef
read_spef $layout_dir/eco_${corner_name}_pass1.spef
puts [format "eco: %s hold after the first pass %.1f ps" $corner_name [worst_slack -min]]
if {[worst_slack -min] < $hold_floor} {
  set old_cells [dict create]
  foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [$inst getPlacementStatus]
  }
  global_route -start_incremental
  pad_hold_ends [expr {$first_pass + 1}]
  route_new_cells $old_cells
}

# Fill
set fillers {}
foreach flavor $vt_flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -report_file_name $report_dir/final_legality.rpt

# Final views
write_db $layout_dir/$eco_output.odb
write_def $layout_dir/$eco_output.def
write_verilog -remove_cells {TAPCELL_* FILLER*} $layout_dir/$eco_output.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/$eco_output.spef
read_spef $layout_dir/$eco_output.spef
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/eco_${corner_name}_hold_after.rpt
puts [format "eco: %s hold after %.1f ps" $corner_name [worst_slack -min]]
