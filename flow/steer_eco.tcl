# STEER_MASK patch on release 1.1's routed block: connections only, no cell added, moved or resized

source flow/layout.cfg
set base_dir $::env(BASE_LAYOUT_DIR)
set eco_dir $::env(ECO_DIR)

read_db $base_dir/final.odb
set block [ord::get_db_block]
source $eco_dir/patch.tcl

# New nets
foreach name $steer_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name already exists"
  }
  odb::dbNet_create $block $name
}

# The mask flops' clock branch routes on the clock layers.
foreach name $steer_new_nets {
  if {[string match steer_clock_* $name]} {
    [$block findNet $name] setSigType CLOCK
  }
}

# Connections
# A spare gives up its tie, a rewired pin its old net. Every pin named here must exist, so a stale patch
# fails here rather than in the router.
set placed_before [llength [$block getInsts]]
foreach {inst_name pin net_name} $steer_connections {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  # spares are dont_touch until used, and keep it once wired
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL"} {
      $other setDoNotTouch 0
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $touch
}
if {[llength [$block getInsts]] != $placed_before} {
  error "eco: the instance count changed"
}

# Wiring of the changed nets
# Each changed net loses its wires and is routed again with every other net held.
set unrouted 0
foreach name $steer_changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr unrouted
}
puts "eco: [expr {[llength $steer_connections] / 3}] pins connected, [llength $steer_new_nets] new nets, $unrouted nets to route"

write_def $eco_dir/patched.def
