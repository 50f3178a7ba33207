# Clock arrival at the port registers after the clock tree, one corner a session

source flow/layout.cfg
set database [expr {[info exists ::env(CTS_DATABASE)] ? $::env(CTS_DATABASE) : "build/layout/cts.odb"}]
if {[info exists ::env(TIMING_CORNER)]} {
  set corner $::env(TIMING_CORNER)
}
puts "clock_ports: $database at $corner"

# Design
# The router reads the database and OpenROAD reads the DEF. Clock wires are priced on M5, as in the clock
# tree stage, because OpenROAD's platform estimate is far above what the trunks get.
if {![file exists $database]} {
  puts "clock_ports: FAIL, $database is missing, so there is no clock tree to measure"
  exit 1
}
if {[file extension $database] eq ".def"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_def $database
} else {
  read_db $database
}
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock_ports: parasitics $parasitics"

# Tree present
# A clock port that drives register clock pins itself has no tree behind it.
set block [ord::get_db_block]
set failures {}
foreach clock {clk aclk} {
  set direct 0
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      incr direct
    }
  }
  if {$direct > 1} {
    lappend failures "$clock drives $direct register clock pins with no tree between"
  }
}

# Port registers
# Registers that capture from the unit, submission and AXI inputs, or launch to those outputs
set port_names {^(u[0-9]+_|sub_|axi_)}
set port_inputs [lmap port [all_inputs] { expr {[regexp $port_names [get_name $port]] ? $port : [continue]} }]
set port_outputs [lmap port [all_outputs] { expr {[regexp $port_names [get_name $port]] ? $port : [continue]} }]
# Names are compared without escapes, which a DEF keeps and a database does not.
proc instance_of {pin} {
  string map {\\ ""} [regsub {/[^/]+$} [get_full_name $pin] ""]
}

set at_ports [dict create]
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat] \
  [get_fanin -to $port_outputs -startpoints_only -flat]] {
  if {![get_property $pin is_port]} {
    dict set at_ports [instance_of $pin] 1
  }
}

# Arrivals
# A register's arrival is taken midway between its early and late arrival at the rising edge, so the
# OCV derates do not count as skew. Macro clock pins are left out of the mean, because the tree clocks
# the SRAMs early on purpose.
proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ ""} [$inst getName]] 1
  }
}

set means {}
foreach clock {clk aclk} {
  set period [get_property [get_clocks $clock] period]
  # The sign-off clocks check judges port-register skew on the routed block. At the tree stage this
  # report only shows where it stands, against the same window.
  set window [expr {max(0.05 * $period, 30.0)}]
  set times {}
  set port_times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [instance_of $pin]
    if {[dict exists $macros $name]} {
      continue
    }
    set time [arrival $pin]
    lappend times $time
    if {[dict exists $at_ports $name]} {
      lappend port_times [list $time $name]
    }
  }
  if {![llength $times]} {
    lappend failures "$clock reaches no register"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  set latest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]

  set offsets [lsort -real -decreasing -index 0 [lmap entry $port_times {
    list [expr {abs([lindex $entry 0] - $mean)}] {*}$entry
  }]]
  set over 0
  foreach entry $offsets {
    if {[lindex $entry 0] > $window} {
      incr over
    }
  }
  set worst [expr {[llength $offsets] ? [lindex $offsets 0 0] : 0.0}]

  puts [format "clock_ports: %s period %.0f ps, %d registers, insertion max %.1f min %.1f mean %.1f ps, spread %.1f ps" \
    $clock $period [llength $times] $latest $earliest $mean [expr {$latest - $earliest}]]
  puts [format "clock_ports: %s %d port registers, worst %.1f ps from the mean, window %.1f ps, %d outside" \
    $clock [llength $offsets] $worst $window $over]
  foreach entry [lrange $offsets 0 4] {
    lassign $entry offset time name
    puts [format "clock_ports:   %7.1f ps  %+6.1f  %s" $time [expr {$time - $mean}] $name]
  }
  if {![llength $offsets]} {
    lappend failures "$clock has no port register"
  }
}

# Domains
# aclk is built to the core tree's mean insertion delay, so the paths between the domains see only the
# uncertainty.
if {[dict exists $means clk] && [dict exists $means aclk]} {
  set gap [expr {[dict get $means aclk] - [dict get $means clk]}]
  puts [format "clock_ports: aclk mean %+.1f ps from clk mean" $gap]
}

puts "clock_ports: not measured here: other corners than $corner, the SRAM clock pins"
if {[llength $failures]} {
  foreach failure $failures {
    puts "clock_ports: $failure"
  }
  puts "clock_ports: FAIL"
  exit 1
}
puts "clock_ports: DONE, a report only: fails only where a clock has no tree or no port register"
