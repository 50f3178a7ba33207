# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set column_width [expr {double([$core dx]) / $dbu / $unit_columns}]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]

proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Unit ports, in unit order west to east, inside each unit's own column
for {set unit 0} {$unit < 16} {incr unit} {
  set edge [expr {$unit < 8 ? "top" : "bottom"}]
  set column [expr {$unit % 8}]
  set begin [expr {$core_left + $column * $column_width + $pin_corner_keepout}]
  set end [expr {$core_left + ($column + 1) * $column_width - $pin_corner_keepout}]
  set names {}
  foreach group {task_valid task_data task_ready cpl_valid cpl_data cpl_ready} {
    lappend names {*}[port_bits u${unit}_$group*]
  }
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $begin $end]
  set_io_pin_constraint -pin_names $names -group -order
}

# West edge
# The clocks enter at the middle of the west edge, where the clock trunk runs along the strip.
set names {}
foreach pattern $west_edge_ports {
  foreach name [port_bits $pattern] {
    if {$name ni {clk aclk}} {
      lappend names $name
    }
  }
}
set_io_pin_constraint -pin_names $names -region left:*
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names {clk aclk} \
  -region [format "left:%.3f-%.3f" [expr {$middle - 1.0}] [expr {$middle + 1.0}]]

place_pins -hor_layers $west_edge_pin_layers -ver_layers $long_edge_pin_layers \
  -corner_avoidance $pin_corner_keepout -exclude right:*
