# Static drop of one rail on a routed database, with the grid rebuilt from the current settings
#
# Used to judge a grid change before the layout is redone: the grid of the database is replaced by the one
# that flow/power_grid.tcl defines, each instance draws the power of a table, and the rail is fed only
# where the bump pads meet its M9 straps. The sign-off figure is the sign-off command's, not this one.

source flow/layout.cfg
if {[info exists ::env(GRID_SETTINGS)]} {
  eval $::env(GRID_SETTINGS)
}
set net_name $::env(PROBE_NET)
set out_dir $::env(PROBE_DIR)
file mkdir $out_dir
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Grid from the settings
pdngen -ripup
set_voltage_domain -power VDD -ground VSS
source flow/power_grid.tcl
pdngen
global_connect

# Resistance of the upper layers
# The platform gives M8, M9 and their vias none, so they take the values of M7 and V7.
foreach {layer like} {M8 M7 M9 M7 V7 V6 V8 V6} {
  if {[[$tech findLayer $layer] getResistance] == 0} {
    [$tech findLayer $layer] setResistance [[$tech findLayer $like] getResistance]
  }
}

# Layers taken as ideal, to find where the drop builds up
if {[info exists ::env(PROBE_IDEAL)]} {
  foreach layer $::env(PROBE_IDEAL) {
    [$tech findLayer $layer] setResistance 1e-6
  }
}

# Instance power
# The table is the power check's list of instances (instance, cell, then total watts last), and each
# macro draws its fixed IR power on top, as the specification states.
set macro_watts [dict create]
foreach {master milliwatts} $::env(PROBE_MACRO_MW) {
  dict set macro_watts $master [expr {$milliwatts / 1000.0}]
}
set table [open $::env(PROBE_POWER)]
gets $table
set watts [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  set total [lindex $fields end]
  if {[dict exists $macro_watts [lindex $fields 1]]} {
    set total [expr {$total + [dict get $macro_watts [lindex $fields 1]]}]
  }
  if {$total > 0} {
    dict set watts [lindex $fields 0] $total
  }
}
close $table
set powered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
    incr powered
  }
}
puts "probe: $powered instances powered of [dict size $watts] in the table"

# Supplies at the fast corner
set_pdnsim_net_voltage -net VDD -voltage 0.77
set_pdnsim_net_voltage -net VSS -voltage 0

# Feed at the bump pads
# Each pad is a square of PROBE_PAD um around its site, and feeds every M9 strap of the rail beneath it
# over their overlap. The strap pins of the grid become plain wires.
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set units [$block getDefUnits]
set half [expr {round($::env(PROBE_PAD) * $units / 2.0)}]
set m9 [$tech findLayer M9]
set feeds 0
foreach site $::env(PROBE_SITES) {
  set x [expr {round([lindex $site 0] * $units)}]
  set y [expr {round([lindex $site 1] * $units)}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} {
        continue
      }
      set left [expr {max([$box xMin], $x - $half)}]
      set right [expr {min([$box xMax], $x + $half)}]
      set bottom [expr {max([$box yMin], $y - $half)}]
      set top [expr {min([$box yMax], $y + $half)}]
      if {$left < $right && $bottom < $top} {
        odb::dbBox_create $pin $m9 $left $bottom $right $top
        incr feeds
      }
    }
  }
}
$pin setPlacementStatus FIRM
puts "probe: $net_name fed at $feeds strap overlaps of [llength $::env(PROBE_SITES)] pads"

analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv -error_file $out_dir/$net_name.errors
