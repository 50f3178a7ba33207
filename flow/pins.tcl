# Pin placement from the table of release 1.0's positions

# Chip integration holds release 1.0's abstract, so every signal pin is put back exactly as that release has it,
# shape and layer included. The pin placer is not run: a port that the table lacks stops the stage instead.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edge_layers [dict create north $long_edge_pin_layers south $long_edge_pin_layers west $west_edge_pin_layers]

# Table
set source [open $pin_table]
set lines [lmap line [split [string trim [read $source]] \n] {
  if {[string match "#*" $line]} continue
  set line
}]
close $source
if {[lindex $lines 0] ne "port,edge,layer,x_um,y_um,left_um,bottom_um,right_um,top_um"} {
  error "pins: $pin_table does not have the columns of flow/pin_table.py"
}

# Pins
set placed [dict create]
foreach line [lrange $lines 1 end] {
  set fields [split $line ,]
  if {[llength $fields] != 9} {
    error "pins: $pin_table has a line of [llength $fields] fields: $line"
  }
  lassign $fields port edge layer x y left bottom right top
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "pins: $port in $pin_table is no port of [$block getName]"
  }
  if {[dict exists $placed $port]} {
    error "pins: $port is listed twice in $pin_table"
  }
  if {![dict exists $edge_layers $edge]} {
    error "pins: $port is listed on the $edge edge, which has no pins"
  }
  if {$layer ni [dict get $edge_layers $edge]} {
    error "pins: $port is listed on $layer at the $edge edge, where the settings allow [dict get $edge_layers $edge]"
  }
  set box [lmap value [list $left $bottom $right $top] {expr {round($value * $dbu)}}]
  lassign $box box_left box_bottom box_right box_top

  # A pin off its edge means that the outline or the table is no longer release 1.0's.
  switch $edge {
    north { set reaches [expr {$box_top == [$die yMax]}] }
    south { set reaches [expr {$box_bottom == [$die yMin]}] }
    west { set reaches [expr {$box_left == [$die xMin]}] }
  }
  if {!$reaches} {
    error "pins: $port in $pin_table does not reach the $edge edge of the die"
  }

  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer] {*}$box
  $pin setPlacementStatus PLACED
  dict set placed $port $edge
}

# Ports left out
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: $pin_table lacks [llength $missing] of the ports ([lrange $missing 0 9])"
}
set counts [lmap edge {north south west} {
  format "%s %d" $edge [llength [lsearch -all [dict values $placed] $edge]]
}]
puts "pins: [dict size $placed] placed from $pin_table ([join $counts {, }])"
