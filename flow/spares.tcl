# Spare cells for metal-only fixes, sourced by flow/scan_stitch.tcl once the chains are stitched

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Masters
foreach {master count} [concat $spare_cells $spare_dense_cells] {
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    error "spares: no master $master"
  }
  foreach pattern $dont_use_cells {
    if {[string match $pattern $master]} {
      error "spares: $master is barred by $pattern"
    }
  }
}
foreach master [list $spare_tie_low $spare_tie_high] {
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    error "spares: no master $master"
  }
}

# Cluster centres
# Two rows run along the strip, each spare_row_inset in from a long edge of the core, with
# spare_clusters_per_column clusters for every unit column. spare_dense_clusters of each row stand in the
# west spare_dense_width, the rest evenly over the remainder. A centre that falls on a macro or its halo
# moves to the nearest free point.
set halo [expr {round($macro_halo * $micron)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc free_point {x y} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 0
    }
  }
  set margin [expr {round(2.0 * $::micron)}]
  return [expr {$x > [$::core xMin] + $margin && $x < [$::core xMax] - $margin
    && $y > [$::core yMin] + $margin && $y < [$::core yMax] - $margin}]
}

set row_clusters [expr {$unit_columns * $spare_clusters_per_column}]
set dense_width [expr {round($spare_dense_width * $micron)}]
set dense_pitch [expr {double($dense_width) / $spare_dense_clusters}]
set pitch [expr {double([$core dx] - $dense_width) / ($row_clusters - $spare_dense_clusters)}]
set inset [expr {round($spare_row_inset * $micron)}]
set step [expr {round(0.25 * $micron)}]
set centres {}
foreach row_y [list [expr {[$core yMin] + $inset}] [expr {[$core yMax] - $inset}]] {
  for {set index 0} {$index < $row_clusters} {incr index} {
    if {$index < $spare_dense_clusters} {
      set x [expr {round([$core xMin] + ($index + 0.5) * $dense_pitch)}]
    } else {
      set x [expr {round([$core xMin] + $dense_width + ($index - $spare_dense_clusters + 0.5) * $pitch)}]
    }
    set y $row_y
    set found [free_point $x $y]
    for {set radius $step} {!$found && $radius < 40 * $micron} {incr radius $step} {
      for {set angle 0} {$angle < 360} {incr angle 15} {
        set trial_x [expr {round($x + $radius * cos($angle * acos(-1) / 180))}]
        set trial_y [expr {round($y + $radius * sin($angle * acos(-1) / 180))}]
        if {[free_point $trial_x $trial_y]} {
          set x $trial_x
          set y $trial_y
          set found 1
          break
        }
      }
    }
    if {!$found} {
      error "spares: no free point near cluster [llength $centres]"
    }
    lappend centres [list $x $y [expr {$index < $spare_dense_clusters}]]
  }
}

# Cells
# Each cluster starts as a small block of cells around its centre, and the legalizer then spreads
# it into the free sites nearby. NAND2 inputs are tied high, so that lifting one input off the tie
# leaves an inverter, and every other input is tied low. Outputs stay open.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_insts {}
set spare_area 0.0
set cluster 0
set dense_count 0
foreach centre $centres {
  lassign $centre centre_x centre_y dense
  set prefix [format "spare_%02d" $cluster]
  set mix [expr {$dense ? $spare_dense_cells : $spare_cells}]
  incr dense_count $dense
  set cells {}
  foreach {tie net_name} [list $spare_tie_low low $spare_tie_high high] {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $tie] ${prefix}_[lindex [split $tie _] 0]]
    set net [odb::dbNet_create $block ${prefix}_$net_name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    set tie_net($net_name) $net
    lappend cells $inst
  }
  foreach {master count} $mix {
    set base [lindex [split $master _] 0]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_${base}_$copy]
      set tied [expr {$master in $spare_tied_high ? "high" : "low"}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net($tied)
        }
      }
      lappend cells $inst
    }
  }

  # Starting block, five cells to a row
  set position 0
  foreach inst $cells {
    set column [expr {$position % 5 - 2}]
    set row [expr {$position / 5 - 2}]
    set x [expr {$centre_x + $column * 28 * $site_width}]
    set y [expr {$centre_y + $row * $row_height}]
    $inst setLocation [expr {$x - $x % $site_width}] $y
    $inst setPlacementStatus PLACED
    set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    incr position
  }
  lappend spare_insts {*}$cells
  incr cluster
}
global_connect

# Legal placement
detailed_placement
check_placement -report_file_name $layout_dir/reports/spares_legality.rpt

# Keep
# The combinational spares and the ties must survive repair untouched. The flops stay free,
# because the clock tree builder stops on a dont_touch flop. Their clock pin is tied, so neither
# the tree nor repair has a reason to reach them.
set flops 0
foreach inst $spare_insts {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  } else {
    $inst setDoNotTouch 1
  }
}

# Reach
# Every standard cell must lie within spare_reach of the centre of a placed cluster.
set placed_centres {}
for {set index 0} {$index < [llength $centres]} {incr index} {
  set sum_x 0.0
  set sum_y 0.0
  set members [lsearch -all -inline -glob [lmap inst $spare_insts { $inst getName }] [format "spare_%02d_*" $index]]
  foreach name $members {
    set box [[$block findInst $name] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend placed_centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
set worst 0.0
set worst_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest inf
  foreach centre $placed_centres {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
set worst [expr {$worst / $micron}]
puts [format "spares: %d clusters (%d dense), %d cells (%d flops, %d ties), %.1f um2" [llength $placed_centres] \
  $dense_count [llength $spare_insts] $flops [expr {2 * [llength $placed_centres]}] [expr {$spare_area / $micron / $micron}]]
puts [format "spares: farthest cell %s, %.1f um from a cluster" $worst_cell $worst]
if {$worst > $spare_reach} {
  error [format "spares: %s is %.1f um from the nearest cluster, more than %.1f um" $worst_cell $worst $spare_reach]
}
