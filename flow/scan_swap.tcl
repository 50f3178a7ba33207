# Scan flop swap

source flow/layout.cfg
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
read_db $layout_dir/power.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net on the scan enable port $scan_enable_port"
}

# The scan flop has two more pins than its twin, so each flop is made anew under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d+)(_ASAP7_75t_\w+)$} $master_name -> flop suffix]} {
    continue
  }
  if {![dict exists $scan_swap $flop]} {
    error "no scan flop given for $master_name"
  }
  set scan_master [$db findMaster [dict get $scan_swap $flop]$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  # SI stays open until the chains are stitched by location after a first global placement.
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan: $swapped flops swapped, $left left"
if {$left > 0} {
  error "flops without a scan twin remain"
}

global_connect
write_db $layout_dir/scan.odb
write_def $layout_dir/scan.def
