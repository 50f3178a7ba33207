# Hand-off views of the routed block, one corner or one mode a session

source flow/layout.cfg
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
if {[info exists ::env(TIMING_CORNER)]} {
  set corner [string toupper $::env(TIMING_CORNER)]
}
if {$corner ni {SS TT FF}} {
  puts "views: FAIL, the kit has no libraries for corner $corner (SS, TT or FF)"
  exit 1
}

# Design
# The kit has one set of extraction rules, so every corner reads the SPEF of the route stage.
read_db $layout_dir/final.odb
source flow/libraries.tcl
read_spef $layout_dir/final.spef
set top [[ord::get_db_block] getName]

# Port budgets count from the mean clock arrival of the routed tree.
set ::clock_tree_built 1

if {[info exists ::env(SDC_MODE)]} {
  # Block constraints
  # The mode's SDC is written back as the timer holds it, with every port budget tied to the reference pin
  # that it resolved on this layout, so the copy no longer needs the sign-off helper.
  set mode $::env(SDC_MODE)
  read_sdc constraints/$mode.sdc
  write_sdc $layout_dir/${top}_$mode.sdc
  puts "views: $top $mode constraints written at $corner"
} else {
  # Constraints without drivers
  # The top brings its own drivers, and a driving cell on the clock port can be counted into every arc of
  # the model, so the model is timed from a run-time copy of func.sdc without set_driving_cell. The timer
  # has no command that takes a driving cell off a port once it is set.
  set source [open constraints/func.sdc]
  set kept ""
  set command ""
  set dropped 0
  foreach line [split [read $source] \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^\s*set_driving_cell\s} $command]} {
      incr dropped
    } else {
      append kept $command
    }
    set command ""
  }
  close $source
  file mkdir $layout_dir/views
  set model_sdc $layout_dir/views/func_[string tolower $corner].sdc
  set target [open $model_sdc w]
  puts -nonewline $target $kept
  close $target
  puts "views: $model_sdc written, set_driving_cell commands left out: $dropped"
  read_sdc $model_sdc

  foreach side {max min} {
    puts [format "views: %s %s worst slack %.1f ps" $corner $side [worst_slack -$side]]
  }

  # Timing model
  set library ${top}_[string tolower $corner]
  write_timing_model -library_name $library -cell_name $top $layout_dir/$library.lib
  puts "views: $layout_dir/$library.lib written"

  # Abstract
  # Every layer that the block uses is blocked over its whole outline, so the top routes nothing across
  # the block and reaches it only at the edge pins and the M9 supply straps.
  if {[info exists ::env(ABSTRACT)] && $::env(ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $layout_dir/$top.lef
    puts "views: $layout_dir/$top.lef written"
  }
}
