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
foreach clock {clk aclk} {
  set flops {}
  set pending [list [[$block findBTerm $clock] getNet]]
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

set chains [dict create]
foreach {clock pairs_of_clock count} [list aclk $axi_pairs $axi_chains clk $core_pairs $core_chains] {
  foreach pair $pairs_of_clock band [split_bands [dict get $domains $clock] $count] {
    lassign $pair distance chain y reversed
    if {$reversed} {
      set band [lreverse $band]
    }
    dict set chains $chain [list $clock $band]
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

write_db $layout_dir/stitch.odb
write_def $layout_dir/stitch.def
