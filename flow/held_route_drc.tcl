# Violations of a held route that count: those that name a listed net among their sources, or no net at all

# Returns the number of violations in the report and the number that count.
proc held_route_drc_count {report listed_nets} {
  set listed [dict create]
  foreach name $listed_nets {
    dict set listed $name 1
  }
  set entries 0
  set counted 0
  foreach entry [lrange [split [string map [list "violation type:" \x01] $report] \x01] 1 end] {
    incr entries
    set nets {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $entry] {
      lappend nets $name
    }
    set counts [expr {[llength $nets] == 0}]
    foreach name $nets {
      if {[dict exists $listed $name]} {
        set counts 1
      }
    }
    incr counted $counts
  }
  return [list $entries $counted]
}
