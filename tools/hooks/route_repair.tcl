# ROUTING REPAIR
# Nets named in the router's violations lose their wires and are routed
# again, round by round, while the count falls. A round that does not lower
# the count is taken back (save_snapshot and restore_snapshot of the router
# here), with its report.
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set kept $::env(REPORTS_DIR)/5_route_drc_kept.rpt

proc read_report { report } {
  if { ![file exists $report] } {
    utl::error FLW 950 "router report $report missing"
  }
  set stream [open $report r]
  set text [read $stream]
  close $stream
  return $text
}

proc violation_count { report } {
  return [regexp -all -line {^violation type:} [read_report $report]]
}

proc violated_nets { report } {
  set names {}
  foreach {whole name} [regexp -all -inline {net:(\S+)} [read_report $report]] {
    if { $name ni {VDD VSS} && $name ni $names } {
      lappend names $name
    }
  }
  return $names
}

set before [violation_count $report]
for { set round 1 } { $round <= $::env(ROUTE_REPAIR_ROUNDS) && $before > 0 } { incr round } {
  save_snapshot -replace before_repair
  file copy -force $report $kept
  set names [violated_nets $report]
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      utl::error FLW 952 "net $name of the router report is not in the design"
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
  set after [violation_count $report]
  utl::info FLW 951 "repair round $round: [llength $names] nets rerouted, $before violations before, $after after"
  if { $after >= $before } {
    restore_snapshot before_repair
    file copy -force $kept $report
    utl::info FLW 953 "repair round $round taken back; $before violations stand"
    break
  }
  set before $after
}
