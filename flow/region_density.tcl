# Cell density by floorplan region

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set column_width [expr {[$core dx] / $unit_columns}]

set bank_left [$core xMax]
set bank_right [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_bank\d\W} [$inst getName]]} {
    set bank_left [expr {min($bank_left, [[$inst getBBox] xMin])}]
    set bank_right [expr {max($bank_right, [[$inst getBBox] xMax])}]
  }
}

set regions [list [list "bank band" $bank_left $bank_right]]
for {set column 0} {$column < $unit_columns} {incr column} {
  set left [expr {[$core xMin] + round($column * $column_width)}]
  lappend regions [list "column $column (units $column and [expr {$column + 8}])" $left [expr {round($left + $column_width)}]]
}
lappend regions [list "west logic" [$core xMin] [expr {[$core xMin] + round($west_logic_width * $dbu)}]]

# Free area is the row area, which already leaves out the macros and their halos.
proc overlap {low high left right} {
  expr {max(0, min($high, $right) - max($low, $left))}
}

set lines [list [format "%-26s %9s %9s %10s %10s %8s" region from_um to_um free_um2 cells_um2 density]]
foreach region $regions {
  lassign $region name left right
  set free 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free [expr {$free + double([overlap [$box xMin] [$box xMax] $left $right]) * [$box dy]}]
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$centre >= $left && $centre < $right} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set density [expr {$free > 0 ? $cells / $free : 0}]
  lappend lines [format "%-26s %9.2f %9.2f %10.1f %10.1f %8.3f" $name [expr {double($left) / $dbu}] \
    [expr {double($right) / $dbu}] [expr {$free / $dbu / $dbu}] [expr {$cells / $dbu / $dbu}] $density]
  if {$name eq "bank band" && $density > $bank_band_density_goal + 0.05} {
    lappend lines "  bank band above its goal of $bank_band_density_goal"
  }
}
set report [open $report_dir/place_density.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
