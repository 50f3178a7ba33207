# Macro placement from the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set column_width [expr {($core_right - $core_left) / $unit_columns}]

# Sort the macros by role
set eject_queues [dict create]
set bank_macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_station_(\d+)\W+u_eject_queue\W} $name -> unit]} {
    dict set eject_queues $unit $inst
  } elseif {[regexp {u_bank(\d)\W+u_(context_store|counter_store|record_store_even|record_store_odd)\W} $name -> bank role]} {
    dict set bank_macros $bank $role $inst
  } else {
    error "macro $name belongs to no eject queue or bank"
  }
}
if {[dict size $eject_queues] != 16 || [llength [dict keys [dict get $bank_macros 0]]] != 4 \
    || [llength [dict keys [dict get $bank_macros 1]]] != 4} {
  error "expected 16 eject queues and 4 macros in each bank"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# A macro's pins run up its left edge from the bottom. They face east after MY (north row) or
# R180 (south row) and west after R0 or MX, and the south row's flip brings them toward the
# centre line as well.
proc place_in_row {inst row x facing} {
  global core_top core_bottom macro_halo dbu
  lassign [macro_size $inst] width height
  if {$row eq "north"} {
    set y [expr {$core_top - $height}]
    set orientation [expr {$facing eq "east" ? "MY" : "R0"}]
  } else {
    set y $core_bottom
    set orientation [expr {$facing eq "east" ? "R180" : "MX"}]
  }
  # place_macro puts the pins on the M4 tracks and may push the macro out of the core by a
  # few nanometres: step back one track until it sits inside.
  set core [[ord::get_db_block] getCoreArea]
  for {set try 0} {$try < 4} {incr try} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax]} {
      set y [expr {$y - 0.048}]
    } elseif {[$box yMin] < [$core yMin]} {
      set y [expr {$y + 0.048}]
    } else {
      break
    }
  }
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  $inst setPlacementStatus LOCKED
}

# Bank region
# Two 256x64 stores are taller together than the strip, so the banks' groups alternate between
# the north (bank 0) and south (bank 1) rows, and each bank's logic fills the room across from
# the other bank's group. Each group is a pair with its pins facing the logic gap between them.
set bank_groups {
  {north 0 context_store counter_store}
  {south 1 record_store_even record_store_odd}
  {north 0 record_store_even record_store_odd}
  {south 1 context_store counter_store}
}
set bank_width [expr {([llength $bank_groups] - 1) * $bank_group_gap}]
foreach group $bank_groups {
  lassign $group row bank left right
  set left_width [lindex [macro_size [dict get $bank_macros $bank $left]] 0]
  set right_width [lindex [macro_size [dict get $bank_macros $bank $right]] 0]
  set bank_width [expr {$bank_width + $left_width + $bank_pair_gap + $right_width}]
}
set strip_centre [expr {($core_left + $core_right) / 2}]
set bank_left [expr {$strip_centre - $bank_width / 2}]
set bank_right [expr {$strip_centre + $bank_width / 2}]

set x $bank_left
foreach group $bank_groups {
  lassign $group row bank left right
  set left_inst [dict get $bank_macros $bank $left]
  set right_inst [dict get $bank_macros $bank $right]
  place_in_row $left_inst $row $x east
  set x [expr {$x + [lindex [macro_size $left_inst] 0] + $bank_pair_gap}]
  place_in_row $right_inst $row $x west
  set x [expr {$x + [lindex [macro_size $right_inst] 0] + $bank_group_gap}]
}
puts [format "macros: bank region %.2f to %.2f um" $bank_left $bank_right]

# Eject queues
# Each queue sits in its unit's column with its pins facing downstream on the ring (east in the
# north row, west in the south row). A queue whose column falls on the bank region moves to
# the nearer end of that region, keeping the unit order.
set west_queues {}
set east_queues {}
foreach unit [lsort -integer [dict keys $eject_queues]] {
  set inst [dict get $eject_queues $unit]
  set row [expr {$unit < 8 ? "north" : "south"}]
  set facing [expr {$unit < 8 ? "east" : "west"}]
  set width [lindex [macro_size $inst] 0]
  set column [expr {$unit % 8}]
  set x [expr {$core_left + ($column + 0.5) * $column_width - $width / 2}]
  if {$x + $width + $macro_halo <= $bank_left || $x - $macro_halo >= $bank_right} {
    place_in_row $inst $row $x $facing
  } elseif {$x + $width / 2 < $strip_centre} {
    lappend west_queues [list $column $unit]
  } else {
    lappend east_queues [list $column $unit]
  }
}
set west_x [dict create north $bank_left south $bank_left]
foreach entry [lsort -integer -decreasing -index 0 $west_queues] {
  set unit [lindex $entry 1]
  set inst [dict get $eject_queues $unit]
  set row [expr {$unit < 8 ? "north" : "south"}]
  set x [expr {[dict get $west_x $row] - $displaced_queue_gap - [lindex [macro_size $inst] 0]}]
  place_in_row $inst $row $x [expr {$unit < 8 ? "east" : "west"}]
  dict set west_x $row $x
  puts "macros: eject queue $unit moved to the west end of the bank region"
}
set east_x [dict create north $bank_right south $bank_right]
foreach entry [lsort -integer -index 0 $east_queues] {
  set unit [lindex $entry 1]
  set inst [dict get $eject_queues $unit]
  set row [expr {$unit < 8 ? "north" : "south"}]
  set x [expr {[dict get $east_x $row] + $displaced_queue_gap}]
  place_in_row $inst $row $x [expr {$unit < 8 ? "east" : "west"}]
  dict set east_x $row [expr {$x + [lindex [macro_size $inst] 0]}]
  puts "macros: eject queue $unit moved to the east end of the bank region"
}
