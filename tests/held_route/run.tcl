# Bad cases of the held route's violation count: each report's count must match tests/cases/held_route/expected.txt,
# and the run ends in failure when a case counts no violation where one is expected, or the other way round.
source flow/held_route_drc.tcl

set cases tests/cases/held_route
set listed {steer_mask_far_8 steer_write0_0}
set handle [open $cases/expected.txt]
set failed 0
set ran 0
foreach line [split [read $handle] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} {
    continue
  }
  lassign $line file entries counted
  set report_handle [open $cases/$file]
  set report [read $report_handle]
  close $report_handle
  lassign [held_route_drc_count $report $listed] got_entries got_counted
  incr ran
  if {$got_entries != $entries || $got_counted != $counted} {
    puts "FAIL  $file: $got_entries violations, $got_counted counted (expected $entries, $counted)"
    incr failed
  } else {
    puts "PASS  $file: $got_entries violations, $got_counted counted"
  }
}
close $handle
if {$ran == 0} {
  puts "held_route_cases: no case ran"
  exit 1
}
puts "held_route_cases: $ran cases, $failed failed"
exit [expr {$failed > 0}]
