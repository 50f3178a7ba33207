# Clock trees, timing repair at the slow and fast corners, legal placement

source flow/layout.cfg
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
set report_dir $layout_dir/reports
file mkdir $report_dir

read_db $layout_dir/stitch.odb

# Corners
# Setup is repaired at SS, hold at SS and FF. The macros have a typical view only, which
# serves both corners.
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

read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers
# Every port that switches gets a buffer of its own at its pin, the scan ports included, so the
# block's edge sees one known cell whatever the logic behind it.
buffer_ports

# Port buffers of pins over a macro
# A buffer starts at its pin, and where the pin lies over an eject queue or a bank macro the
# legalizer takes the nearest free site, which can be on the far side of the pin from the
# logic. Each such buffer is moved along the line from its pin towards the cells on its inner
# net, to the first point clear of every macro and its halo, before legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set step [expr {round(0.5 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set moved_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set buffer ""
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
  }
  if {$buffer eq "" || [llength [$net getITerms]] != 1 || ![[$buffer getMaster] isCore]} {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set covered 0
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {$pin_x >= $left && $pin_x <= $right && $pin_y >= $bottom - $halo && $pin_y <= $top + $halo} {
      set covered 1
    }
  }
  if {!$covered} {
    continue
  }

  # Centre of the cells on the inner net
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$buffer getITerms] {
    set inner [$iterm getNet]
    if {$inner eq "NULL" || $inner eq $net || [$inner getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$inner getITerms] {
      if {[$other getInst] ne $buffer} {
        lassign [$other getAvgXY] found x y
        if {$found} {
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    continue
  }
  set target_x [expr {$sum_x / $count}]
  set target_y [expr {$sum_y / $count}]
  set length [expr {hypot($target_x - $pin_x, $target_y - $pin_y)}]
  for {set distance 0} {$distance <= $length} {incr distance $step} {
    set x [expr {round($pin_x + ($target_x - $pin_x) * $distance / $length)}]
    set y [expr {round($pin_y + ($target_y - $pin_y) * $distance / $length)}]
    set clear 1
    foreach box $macro_boxes {
      lassign $box left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set clear 0
        break
      }
    }
    if {$clear} {
      $buffer setLocation $x $y
      incr moved_buffers
      break
    }
  }
}
puts "cts: $moved_buffers port buffers moved clear of the macros towards their logic"

# Task-port clock gates at their registers
# Each station's head gate clocks the 64 task-port registers, which the placer spreads along the unit's pins.
# Placed at one end of them, the gate sent the far registers' clock back over its own route: on the first
# layout of release 2.2 station 10's gate stood 37 um from its farthest register, and the far half came 40 ps
# after the mean arrival at SS, outside the 30 ps that the task port's budget assumes (record signoff-2.2). A
# head gate more than 30 um from one of its registers is moved to the centre of its registers before
# legalization, and the tree builder then places the gate's own buffers from there.
set gate_reach 30.0
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match {u_station_*.u_head_gate.u_cell} [$inst getName]]} {
    continue
  }
  set gated NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set gated [$iterm getNet]
    }
  }
  lassign [$inst getLocation] gate_x gate_y
  set sum_x 0
  set sum_y 0
  set count 0
  set farthest 0.0
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
      set farthest [expr {max($farthest, (abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu))}]
    }
  }
  if {$count > 0 && $farthest > $gate_reach} {
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    incr moved_gates
  }
}
puts "cts: $moved_gates task-port clock gates moved to the centre of their registers"
detailed_placement

# Clock wires are priced on M5, where the trunks run, instead of the platform's average of
# 51 ohm/um, which makes the tree buffer far more often than it needs to.
set_wire_rc -clock -layer M5

# Macro clock pins off the tree
# The tree builder would give the SRAMs a tree of their own, clocked well before the flops.
# Their clock pins are taken off here and joined to the register tree once it is built.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend pins $iterm
      $iterm disconnect
    }
  }
  if {[llength $pins]} {
    lappend macro_clocks [list $inst $pins]
  }
}
puts "cts: [llength $macro_clocks] macros off the clock tree"

# Trees for clk and aclk
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_root_buffer BUFx16f_ASAP7_75t_L
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer -sink_clustering_size 24 \
  -apply_ndr half

# aclk root delay
# aclk is divided from clk outside the block with its edges aligned, and its registers exchange
# data with the core's directly, so its small tree is delayed at the root to the core tree's mean
# latency. Each buffer goes in right behind the port, and the chain stops within half a buffer.
set ::clock_tree_built 1
estimate_parasitics -placement
set core_latency [mean_clock_arrival clk ss]
set aclk_box [[[$block findBTerm aclk] getBPins] getBBox]
set aclk_location [list [expr {double([[$block getCoreArea] xMin]) / [$block getDbUnitsPerMicron]}] \
  [expr {double([$aclk_box yMin] + [$aclk_box yMax]) / 2 / [$block getDbUnitsPerMicron]}]]
set gap [expr {$core_latency - [mean_clock_arrival aclk ss]}]
set step 0.0
set delay_buffers 0
while {$gap > $step / 2} {
  if {$delay_buffers >= 40} {
    error "aclk still [format %.1f $gap] ps ahead of clk after $delay_buffers buffers"
  }
  insert_buffer -net aclk -buffer_cell BUFx4_ASAP7_75t_L -buffer_name aclk_delay -net_name aclk_delay \
    -location $aclk_location
  incr delay_buffers
  set next [expr {$core_latency - [mean_clock_arrival aclk ss]}]
  set step [expr {$gap - $next}]
  set gap $next
}
puts [format "cts: aclk delayed by %d buffers, mean latency %.1f ps against %.1f ps on clk" $delay_buffers \
  [mean_clock_arrival aclk ss] $core_latency]

# Macros onto the register tree
# Each macro gets a copy of a driver on the ungated core tree near it, so it is clocked with the
# flops beside it. The copy is taken three levels above the leaf, which clocks the macro ahead of its
# neighbours. The macros' hold times come from a typical view that binds at the fast corner too, and
# the early clock pays part of that hold out of setup slack into the macros.
# The copy stands beside the driver that it copies, not at the macro, so the wire to the macro hangs on
# the copy's own net. At the macro, the copies' inputs had put up to 500 um of stubs on a few trunk
# nets of the balanced tree, and the registers below those nets came up to 37 ps late. Standing by
# the driver costs the macro the delay of that wire, so the copy is a BUFx12 at least and is taken one
# level higher than at the macro: two levels left 948 hold cells on the SRAM inputs, three left 237.
set macro_clock_lead 3
proc location_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc distance_to_line {x y start_x start_y end_x end_y} {
  set along_x [expr {double($end_x - $start_x)}]
  set along_y [expr {double($end_y - $start_y)}]
  set length [expr {$along_x * $along_x + $along_y * $along_y}]
  set share 0.0
  if {$length > 0} {
    set share [expr {max(0.0, min(1.0, (($x - $start_x) * $along_x + ($y - $start_y) * $along_y) / $length))}]
  }
  expr {hypot($x - $start_x - $share * $along_x, $y - $start_y - $share * $along_y)}
}

# Spots for the copies
# Copies of one driver stacked on its spot draw from the same rails and strap vias: ten BUFx12 copies
# and their driver within 3 x 2 um read 3.2% of static drop at FF, against 1.9% with the copies at
# the macros. Each copy therefore keeps one M5 strap pitch in x or four rows in y from every other
# copy and from the tree's strongest buffers, so no two share a stretch of rail. Of the spots left
# near the driver it takes the one that adds least wire to the trunk, counted to the line from the
# driver to the source of its input net, and to the macro, so the copy still stands by its driver and
# on the macro's side of it. Copies on the far side clocked their macros up to 13 ps late at placement.
set copy_rows 4
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set copy_spacing_x [expr {round([dict get $m5_strap pitch] * $dbu)}]
set copy_spacing_y [expr {$copy_rows * $row_height}]
set copy_reach [expr {4 * $copy_spacing_x}]
set core [$block getCoreArea]
set strong_masters [list [lindex $tree_buffers end] $tree_root_buffer]
set strong_sites {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $strong_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend strong_sites [location_of $inst]
    }
  }
}

set leaves {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set next [$output getNet]
        lappend pending $next
        foreach load [$next getITerms] {
          if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
            lappend leaves [list $inst $net [location_of $inst]]
            break
          }
        }
      }
    }
  }
}
puts "cts: [llength $leaves] leaf drivers on the ungated core tree"

set index 0
foreach entry $macro_clocks {
  lassign $entry macro pins
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf driver input location
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best driver input
  for {set level 0} {$level < $macro_clock_lead} {incr level} {
    set upper ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set upper [$iterm getInst]
      }
    }
    if {$upper eq ""} {
      break
    }
    set driver $upper
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
  }
  set copy_master [$driver getMaster]
  if {[[$driver getMaster] getName] in {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}} {
    set copy_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  }
  set buffer [odb::dbInst_create $block $copy_master clock_macro_driver_$index]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      set output [odb::dbNet_create $block clock_macro_$index]
      $output setSigType CLOCK
      $iterm connect $output
    }
  }
  foreach pin $pins {
    $pin connect $output
  }

  # Spot beside the driver
  lassign [location_of $driver] driver_x driver_y
  set source [driver_of $input]
  lassign [expr {$source eq "" ? [list $driver_x $driver_y] : [location_of [$source getInst]]}] source_x source_y
  set sites [concat $strong_sites [list [list $driver_x $driver_y]]]
  set copy_x $driver_x
  set copy_y $driver_y
  set best_cost inf
  for {set dx -$copy_reach} {$dx <= $copy_reach} {incr dx [expr {$copy_spacing_x / 4}]} {
    for {set dy -$copy_reach} {$dy <= $copy_reach} {incr dy $row_height} {
      set x [expr {$driver_x + $dx}]
      set y [expr {$driver_y + $dy}]
      if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        continue
      }
      set blocked 0
      foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          set blocked 1
          break
        }
      }
      if {$blocked} {
        continue
      }
      set clearance inf
      foreach site $sites {
        set clearance [expr {min($clearance, max(abs([lindex $site 0] - $x) / double($copy_spacing_x), \
          abs([lindex $site 1] - $y) / double($copy_spacing_y)))}]
      }
      set stub [distance_to_line $x $y $driver_x $driver_y $source_x $source_y]
      set cost [expr {$stub + 2 * (abs($dx) + abs($dy)) + abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$clearance < 1.0} {
        # A spot short of the spacing is taken only where none in reach keeps it, the clearest first.
        set cost [expr {1e12 - $clearance}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set copy_x $x
        set copy_y $y
      }
    }
  }
  $buffer setLocation [expr {$copy_x - [$copy_master getWidth] / 2}] [expr {$copy_y - [$copy_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend strong_sites [list $copy_x $copy_y]
  incr index
}
global_connect
detailed_placement

# Scan chains in tree order
# Stitching by location ran before the tree existed, so neighbours on a chain often hang from leaf drivers
# that part near the root, and the timer's OCV pessimism on that unshared tree then asks for hold cells on
# the shift path. Each clock's flops are now taken in the order of a walk of its tree, nearest branch
# first, and cut into the same chains with the same lengths. Neighbours then share a leaf or its parent,
# and only the steps between branches need hold padding. Each chain keeps the flop that it ended on,
# because stitching chose it as one the reset makes known.
proc next_in_chain {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Up the tree to the clock port, through buffers and the clock pins of gates
proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set source [[driver_of $net] getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [lindex [lmap iterm [$source getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops below a clock net, nearest branch first from the last flop taken
proc tree_walk {net} {
  global walk_x walk_y
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match SDFH* [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend branches [list $inst ""]
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend branches [list $inst [$output getNet]]
      }
    }
  }
  set order {}
  while {[llength $branches]} {
    set best 0
    set best_distance inf
    set index 0
    foreach branch $branches {
      lassign [centre_of [lindex $branch 0]] x y
      set distance [expr {abs($x - $walk_x) + abs($y - $walk_y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $branches $best] inst below
    set branches [lreplace $branches $best $best]
    if {$below eq ""} {
      lappend order $inst
      lassign [centre_of $inst] walk_x walk_y
    } else {
      lappend order {*}[tree_walk $below]
    }
  }
  return $order
}

# Present chains, walked from each input port past its port buffer
set chains {}
set chain_count [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head [[$block findBTerm scan_in\[$chain\]] getNet]
  while {[next_in_chain $head] eq ""} {
    set load [lindex [$head getITerms] 0]
    set head [[lindex [lmap iterm [[$load getInst] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
  set flops {}
  set net $head
  while {[set flop [next_in_chain $net]] ne ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  lappend chains [list $chain $head $flops]
}

# New order by clock
set lines [list "# chain clock position instance" \
  "# Each flop's QN drives the next SI, so a bit leaving a chain of L flops is inverted L times."]
foreach clock {clk aclk} {
  set port_net [[$block findBTerm $clock] getNet]
  set tails [dict create]
  set members [dict create]
  set own {}
  foreach entry $chains {
    lassign $entry chain head flops
    if {[clock_of [lindex $flops 0]] ne $clock} {
      continue
    }
    lappend own $entry
    dict set tails [lindex $flops end] 1
    foreach flop $flops {
      dict set members $flop 1
    }
  }
  if {![llength $own]} {
    continue
  }
  lassign [centre_of [lindex [lindex $own 0] 2 0]] walk_x walk_y
  set walked {}
  foreach flop [tree_walk $port_net] {
    if {[dict exists $members $flop] && ![dict exists $tails $flop]} {
      lappend walked $flop
      dict unset members $flop
    }
  }
  foreach tail [dict keys $tails] {
    dict unset members $tail
  }
  if {[dict size $members]} {
    error "[dict size $members] flops of the $clock chains are not reached by its tree"
  }

  # Every scan input of the clock comes off before any is joined again, because a flop can move to
  # another chain.
  foreach entry $own {
    foreach flop [lindex $entry 2] {
      [$flop findITerm SI] disconnect
    }
  }
  set start 0
  foreach entry $own {
    lassign $entry chain head flops
    set length [expr {[llength $flops] - 1}]
    set ordered [concat [lrange $walked $start [expr {$start + $length - 1}]] [list [lindex $flops end]]]
    incr start $length
    set previous $head
    set position 0
    set leaves [dict create]
    foreach flop $ordered {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      dict set leaves [[driver_of [[$flop findITerm CLK] getNet]] getInst] 1
      lappend lines "$chain $clock $position [$flop getName]"
      incr position
    }
    puts "cts: chain $chain, [llength $ordered] flops on [dict size $leaves] clock leaves"
  }
}

# Every scan flop must still be on a chain.
set open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  error "$open scan flops left off the chains"
}
set chain_file [open $layout_dir/scan_chains.txt w]
puts $chain_file [join $lines \n]
close $chain_file

# Constraints again, with the tree
# Port delays now count from the registers' mean clock arrival. The functional constraints hold
# scan_en at 0, which leaves the shift paths into SI untimed, so the flow frees it for hold repair.
# Its own setup matters only at the shift rate, so it is left out here.
read_sdc $sdc_file
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -setup -from [get_ports $scan_enable_port]
estimate_parasitics -placement

report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
puts "cts: tree built"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Timing repair
# Hold is left to the route stage, which repairs it once on global routes.
repair_design
repair_timing -setup
detailed_placement
check_placement -report_file_name $report_dir/cts_legality.rpt

# Reports
estimate_parasitics -placement
report_clock_skew -digits 1 >> $report_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count $report_path_count -fields {slew cap fanout} -digits 1 \
  > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count $report_path_count -scenes ff -digits 1 \
  > $report_dir/cts_hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/cts_electrical.rpt
set summary [open $report_dir/cts_summary.rpt w]
foreach {corner side} {ss max ss min ff min} {
  set line [format "%s %s wns %.1f tns %.1f" $corner $side [worst_slack -$side -corner $corner] \
    [total_negative_slack -$side -corner $corner]]
  puts $summary $line
  puts "cts: $line"
}
close $summary

write_db $layout_dir/cts.odb
write_def $layout_dir/cts.def
