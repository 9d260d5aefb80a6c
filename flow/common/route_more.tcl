# FURTHER ROUTING PASSES
# The router stops once its count of violations no longer falls, and a new
# call goes on from the wires that it left. Up to ROUTE_MORE_PASSES more calls
# are made while violations remain and their count still falls.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt

proc violation_count { report } {
  if { ![file exists $report] } {
    utl::error FLW 950 "router report $report missing"
  }
  set stream [open $report r]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

set before [violation_count $drc_report]
for { set pass 1 } { $pass <= $::env(ROUTE_MORE_PASSES) && $before > 0 } { incr pass } {
  detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
  set after [violation_count $drc_report]
  utl::info FLW 951 "routing pass $pass: $before violations before, $after after"
  if { $after >= $before } {
    break
  }
  set before $after
}
