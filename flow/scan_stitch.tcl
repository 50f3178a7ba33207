# Scan chain stitching by location, after placement

source flow/layout.cfg
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
read_db $layout_dir/place.odb

set block [ord::get_db_block]
set chain_count 16

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {name} {
  set box [[[$::block findBTerm $name] getBPins] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock
# Each clock is followed from its port through clock gates (CLK to GCLK) to the flops it reaches.
set domains [dict create]
set gated_flops [dict create]
foreach clock {clk aclk} {
  set flops {}
  set root [[$block findBTerm $clock] getNet]
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend flops $inst
        if {$net ne $root} {
          dict set gated_flops $inst 1
        }
      } elseif {[string match ICG* $master]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend pending $gated
        }
      }
    }
  }
  dict set domains $clock $flops
}

set total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr total
  }
}
set clocked [expr {[llength [dict get $domains clk]] + [llength [dict get $domains aclk]]}]
puts "scan: $total scan flops, [llength [dict get $domains clk]] on clk, [llength [dict get $domains aclk]] on aclk"
if {$clocked != $total} {
  error "[expr {$total - $clocked}] scan flops are reached by neither clock"
}

# Reset flops
# In functional mode scan_out follows the last flop of its chain, so every chain must end on a flop that
# the reset makes known. The reset is played here in four states, as the reset simulation does: rst_n,
# aresetn and scan_en are low, every other input and every flop starts unknown, and four edges take the
# resets through the three registers of each tree and into the flops that the leaves reset. Flops behind
# a clock gate are left out, because the gate need not open during reset.
source flow/libraries.tcl

# Cell functions
# Each Liberty output function becomes a Tcl lambda over the cell's inputs. An output without one, or
# whose function names an internal pin (flops, clock gates, macros), stays unknown between edges.
set functions [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq ""} {
      continue
    }
    set pins [get_lib_pins -of_objects $cell]
    set inputs [lmap pin $pins { expr {[get_property $pin direction] eq "input" ? [get_property $pin name] : [continue]} }]
    foreach pin $pins {
      set function [get_property $pin function]
      if {[get_property $pin direction] ne "output" || $function eq ""} {
        continue
      }
      set internal [lmap name [regexp -all -inline {[A-Za-z_]\w*} $function] { expr {$name in $inputs ? [continue] : $name} }]
      if {[llength $internal] > 0} {
        continue
      }
      regsub -all {[A-Za-z_]\w*} $function {$&} body
      set body [string map {* && + || & && | ||} $body]
      dict set functions [$master getName] [get_property $pin name] [list $inputs "expr {$body}"]
    }
  }
}

# An output is known when every value of its unknown inputs gives the same result.
proc evaluate {lambda values} {
  set unknown [lsearch -all -exact $values x]
  set first ""
  for {set case 0} {$case < (1 << [llength $unknown])} {incr case} {
    set trial $values
    set bit 0
    foreach position $unknown {
      lset trial $position [expr {($case >> $bit) & 1}]
      incr bit
    }
    set result [apply $lambda {*}$trial]
    if {$first eq ""} {
      set first $result
    } elseif {$result != $first} {
      return x
    }
  }
  return $first
}

# Four-state reset
array set level {}
foreach port {rst_n aresetn scan_en} {
  set level([[$block findBTerm $port] getNet]) 0
}
set ungated [lmap inst [concat {*}[dict values $domains]] { expr {[dict exists $gated_flops $inst] ? [continue] : $inst} }]
set reset_edges 4
set work [$block getInsts]
for {set edge 0} {$edge < $reset_edges} {incr edge} {
  # Logic settles
  while {[llength $work]} {
    set next {}
    foreach inst $work {
      set master [[$inst getMaster] getName]
      if {![dict exists $functions $master]} {
        continue
      }
      dict for {output lambda} [dict get $functions $master] {
        set net [[$inst findITerm $output] getNet]
        if {$net eq "NULL" || [info exists level($net)]} {
          continue
        }
        set values {}
        foreach input [lindex $lambda 0] {
          set input_net [[$inst findITerm $input] getNet]
          lappend values [expr {$input_net ne "NULL" && [info exists level($input_net)] ? $level($input_net) : "x"}]
        }
        set result [evaluate $lambda $values]
        if {$result ne "x"} {
          set level($net) $result
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
              lappend next [$iterm getInst]
            }
          }
        }
      }
    }
    set work $next
  }

  # Clock edge
  # SDFH takes D while SE is low and drives its complement on QN.
  set updates {}
  foreach flop $ungated {
    set output [[$flop findITerm QN] getNet]
    set data [[$flop findITerm D] getNet]
    set enable [[$flop findITerm SE] getNet]
    if {$output eq "NULL" || [info exists level($output)] || $data eq "NULL" || ![info exists level($data)]} {
      continue
    }
    if {$enable ne "NULL" && [info exists level($enable)] && $level($enable) == 0} {
      lappend updates $output [expr {!$level($data)}]
    }
  }
  foreach {net value} $updates {
    set level($net) $value
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend work [$iterm getInst]
      }
    }
  }
}

set reset_flops [dict create]
foreach flop $ungated {
  set output [[$flop findITerm QN] getNet]
  if {$output ne "NULL" && [info exists level($output)]} {
    dict set reset_flops $flop 1
  }
}
puts "scan: [dict size $reset_flops] flops known after $reset_edges reset edges, [dict size $gated_flops] behind clock gates"

# Samplers
# A flop whose D cone reaches an input port or a flop of the other clock samples a signal that may be
# asynchronous where the block is used, as the first stage of a synchronizer does, so it never ends
# a chain. This also keeps chains off the register that samples rst_n.
set clock_of [dict create]
dict for {clock flops} $domains {
  foreach flop $flops {
    dict set clock_of $flop $clock
  }
}
foreach flop [dict keys $reset_flops] {
  set pending [list [[$flop findITerm D] getNet]]
  set seen [dict create]
  set outside 0
  while {[llength $pending] && !$outside} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set outside 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set source [$iterm getInst]
      if {[dict exists $clock_of $source]} {
        if {[dict get $clock_of $source] ne [dict get $clock_of $flop]} {
          set outside 1
        }
      } elseif {[dict exists $functions [[$source getMaster] getName]]} {
        foreach input [$source getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  if {$outside} {
    dict unset reset_flops $flop
  }
}
puts "scan: [dict size $reset_flops] of them may end a chain"

# Chains per clock
# The AXI domain is small, so it gets one or two chains and the core the rest, whichever
# keeps the longest chain shortest.
set axi_flops [llength [dict get $domains aclk]]
set core_flops [llength [dict get $domains clk]]
set axi_chains 1
if {max($axi_flops / 2.0, $core_flops / ($chain_count - 2.0)) < max($axi_flops, $core_flops / ($chain_count - 1.0))} {
  set axi_chains 2
}
set core_chains [expr {$chain_count - $axi_chains}]

# Bands
# Flops are split by height into equal bands, one chain each. A chain runs east along the lower
# half of its band and back west along the upper half, so both ends lie at the west edge beside
# the scan ports.
proc split_bands {flops count} {
  set ranked [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [centre $inst] 1] [lindex [centre $inst] 0] }]]
  set bands {}
  set size [llength $ranked]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $size / $count}]
    set last [expr {($band + 1) * $size / $count - 1}]
    set members [lrange $ranked $first $last]
    set half [expr {[llength $members] / 2}]
    set outward [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    lappend bands [lmap entry [concat $outward $back] { lindex $entry 0 }]
  }
  return $bands
}

# Ports to bands
# Scan port pairs are matched to bands in height order, the AXI chains taking the pairs nearest
# the AXI flops.
set pairs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set y_in [lindex [port_centre scan_in\[$chain\]] 1]
  set y_out [lindex [port_centre scan_out\[$chain\]] 1]
  lappend pairs [list $chain [expr {($y_in + $y_out) / 2}] [expr {$y_in > $y_out}]]
}
set axi_y [expr {[tcl::mathop::+ {*}[lmap inst [dict get $domains aclk] { lindex [centre $inst] 1 }]] / max(1, $axi_flops)}]
set pairs [lsort -real -index 0 [lmap pair $pairs { list [expr {abs([lindex $pair 1] - $axi_y)}] {*}$pair }]]
set axi_pairs [lsort -real -index 2 [lrange $pairs 0 [expr {$axi_chains - 1}]]]
set core_pairs [lsort -real -index 2 [lrange $pairs $axi_chains end]]

# Chain ends
# The reset flop of the band nearest scan_out is moved to the end of the chain, which keeps the
# band's length and the wire to the port short.
set chains [dict create]
set micron [$block getDbUnitsPerMicron]
foreach {clock pairs_of_clock count} [list aclk $axi_pairs $axi_chains clk $core_pairs $core_chains] {
  foreach pair $pairs_of_clock band [split_bands [dict get $domains $clock] $count] {
    lassign $pair distance chain y reversed
    if {$reversed} {
      set band [lreverse $band]
    }

    lassign [port_centre scan_out\[$chain\]] port_x port_y
    set last ""
    foreach flop $band {
      if {![dict exists $reset_flops $flop]} {
        continue
      }
      lassign [centre $flop] flop_x flop_y
      set reach [expr {abs($flop_x - $port_x) + abs($flop_y - $port_y)}]
      if {$last eq "" || $reach < $shortest} {
        set last $flop
        set shortest $reach
      }
    }
    if {$last eq ""} {
      error "chain $chain on $clock has no reset flop to end on"
    }
    set band [concat [lsearch -all -inline -not -exact $band $last] [list $last]]
    dict set chains $chain [list $clock $band]
    puts [format "scan: chain %d ends on %s, %.1f um from scan_out" $chain [$last getName] [expr {double($shortest) / $micron}]]
  }
}

# Stitching
# SDFH has only QN, so every stage inverts: a bit shifted through a chain of L flops leaves it
# inverted L times.
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        return
      }
    }
    odb::dbNet_destroy $net
    set net "NULL"
    foreach driver $drivers {
      set inst [$driver getInst]
      set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
      odb::dbInst_destroy $inst
      foreach input $inputs {
        if {$input ne "NULL"} {
          set net $input
        }
      }
    }
  }
}

set lines [list "# chain clock position instance" \
  "# Each flop's QN drives the next SI, so a bit leaving a chain of L flops is inverted L times."]
dict for {chain entry} [lsort -integer -stride 2 -index 0 $chains] {
  lassign $entry clock flops

  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  set position 0
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [net_of [$flop findITerm QN] scan_chain_${chain}_$position]
    lappend lines "$chain $clock $position [$flop getName]"
    incr position
  }

  # Output port, off the tie that held it low
  set output_port [$block findBTerm scan_out\[$chain\]]
  set output_net [$output_port getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? [$pin getNet] : [continue]} }]
      odb::dbInst_destroy $inst
      foreach net $inputs {
        remove_unloaded $net
      }
    }
  }
  $output_port disconnect
  odb::dbNet_destroy $output_net
  $output_port connect $previous
  puts "scan: chain $chain on $clock, [llength $flops] flops"
}

# Every scan flop must be on exactly one chain.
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

source flow/spares.tcl

write_db $layout_dir/stitch.odb
write_def $layout_dir/stitch.def
