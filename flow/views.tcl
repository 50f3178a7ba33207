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

# Published views
# The timer opens each file that it writes with comment lines of its own, which name its version. They give way to
# a line that names this script, so a committed view changes only when the block does.
proc publish {draft target comment header} {
  set source [open $draft]
  set text [read $source]
  close $source
  while {[string match "$comment*" $text]} {
    set text [string range $text [expr {[string first \n $text] + 1}] end]
  }
  set output [open $target w]
  puts -nonewline $output $header$text
  close $output
  file delete $draft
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
  # The mode's SDC is written back as the timer holds it, so the copy no longer needs the sign-off helper.
  set mode $::env(SDC_MODE)
  read_sdc constraints/$mode.sdc
  file mkdir $layout_dir/views
  write_sdc $layout_dir/views/${top}_$mode.sdc

  # Reference registers
  # The helper picks whichever register lies nearest the mean arrival on this layout, and that name changes with
  # synthesis and placement. The copy names instead the first register of this list, by its RTL name, whose
  # clock arrival is within 5 ps of the mean, about 1% of the tightest port budget (470 ps). Release 1.0's own
  # references come first, so they stay for as long as their registers stay near the mean.
  set reference_registers {
    clk {
      u_bank1.g_arc[0].u_ready_queue.g_entry[7].value[14]
      u_bank1.steer_take
      u_station_2.task_data[34]
      u_bank0.event_error_command
      u_cpl_port_8.second_entry[17]
      u_station_12.spare_data[59]
      u_station_6.task_data[15]
      u_station_7.head_valid
    }
    aclk {
      u_axi.axi_rdata[7]
      u_axi.axi_rdata[8]
      u_axi.axi_rdata[16]
    }
  }
  set reference_tolerance 5.0
  set reference_pins [dict create]
  set reference_notes ""
  foreach {clock names} $reference_registers {
    # Synthesis appends the kind of flop to the RTL name ($_DFF_P_).
    set registers [dict create]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      regsub {\$.*} [get_full_name [$pin instance]] {} name
      dict lappend registers $name $pin
    }
    set mean [mean_clock_arrival $clock]
    foreach name $names {
      if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
        puts "views: FAIL, the reference register $name is not one register of $clock in this netlist"
        exit 1
      }
      set pin [dict get $registers $name]
      set offset [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0 - $mean}]
      puts [format "views: %s reference %s, %.2f ps from the mean clock arrival %.2f ps" $clock $name $offset $mean]
      if {![dict exists $reference_pins $clock] && abs($offset) <= $reference_tolerance} {
        dict set reference_pins $clock [get_full_name $pin]
        append reference_notes [format "# %s budgets count from %s, %.2f ps from the mean clock arrival of %.2f ps\n" \
          $clock [get_full_name $pin] $offset $mean]
      }
    }
    if {![dict exists $reference_pins $clock]} {
      puts "views: FAIL, no reference register of $clock lies within $reference_tolerance ps of the mean"
      exit 1
    }
  }

  # Written constraints with the chosen references
  set source [open $layout_dir/views/${top}_$mode.sdc]
  set lines [split [read $source] \n]
  close $source
  set tied [dict create]
  set rewritten {}
  foreach line $lines {
    if {[string first -reference_pin $line] >= 0} {
      if {![regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> old]
          || ![regexp {\-clock \[get_clocks \{(\w+)\}\]} $line -> clock] || ![dict exists $reference_pins $clock]} {
        puts "views: FAIL, a reference pin of the written constraints belongs to no listed clock: $line"
        exit 1
      }
      set line [string map [list "\{$old\}" "\{[dict get $reference_pins $clock]\}"] $line]
      dict incr tied $clock
    }
    lappend rewritten $line
  }
  set output [open $layout_dir/views/${top}_$mode.sdc w]
  puts -nonewline $output [join $rewritten \n]
  close $output
  dict for {clock count} $tied {
    puts "views: $count $clock budgets tied to [dict get $reference_pins $clock]"
  }
  publish $layout_dir/views/${top}_$mode.sdc $layout_dir/${top}_$mode.sdc "#" \
    "# Generated by flow/views.tcl from the routed block of $top, $mode mode\n$reference_notes"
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
  write_timing_model -library_name $library -cell_name $top $layout_dir/views/$library.lib

  # Clock insertion
  # The timer leaves the OCV derate out of the clock_tree_path arcs of the model, so the figures beside them are
  # taken without it too. Each clock's rising-edge sinks are split into registers and SRAM macros.
  unset_timing_derate
  set insertion ""
  foreach clock [all_clocks] {
    set sinks {registers {} macros {}}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set kind [expr {[get_property [$pin instance] ref_name] in $macro_masters ? "macros" : "registers"}]
      dict lappend sinks $kind [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    dict for {kind arrivals} $sinks {
      if {![llength $arrivals]} {
        continue
      }
      set early [lmap arrival $arrivals {lindex $arrival 0}]
      set late [lmap arrival $arrivals {lindex $arrival 1}]
      set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $arrivals])}]
      set row [format "%-6s %-10s %6d %8.2f %8.2f %8.2f" [get_name $clock] $kind [llength $arrivals] \
        [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
      append insertion " *   $row\n"
      puts "views: $corner clock insertion $row"
    }
  }
  publish $layout_dir/views/$library.lib $layout_dir/$library.lib "/*" [string cat \
    "/* Generated by flow/views.tcl from the routed block of $top, func mode at $corner\n" \
    " *\n" \
    " * Clock insertion in ps, from each clock pin to the rising-edge clock pins of the registers and\n" \
    " * of the SRAM macros, without OCV derate. The min_clock_tree_path and max_clock_tree_path arcs\n" \
    " * of the clock pin span both.\n" \
    " *\n" \
    " *   clock  sinks        pins      min     mean      max\n" \
    $insertion \
    " */\n"]
  puts "views: $layout_dir/$library.lib written"

  # Abstract
  # Every layer that the block uses is blocked over its whole outline, so the top routes nothing across
  # the block and reaches it only at the edge pins and the M9 supply straps.
  if {[info exists ::env(ABSTRACT)] && $::env(ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $layout_dir/views/$top.lef
    publish $layout_dir/views/$top.lef $layout_dir/$top.lef "#" \
      "# Generated by flow/views.tcl from the routed block of $top\n"
    puts "views: $layout_dir/$top.lef written"
  }
}
