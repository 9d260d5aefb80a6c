# ROUTING REPAIR
# Nets named in the router's violations lose their wires and are routed
# again, round by round, while the count falls. A round that does not lower
# the count is taken back (save_snapshot and restore_snapshot of the router
# here), with its report, and the next round also frees the nets of every
# pin within a wider window of each violation: at a bank's pin column (t38)
# the named nets alone could not move past their neighbours' wires, and the
# count rose from 28 to 33.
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

# Nets with a pin within margin um of a violation's box.
proc nets_near_violations { report margin } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach {whole x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} [read_report $report]] {
    lappend boxes [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
      expr {round($value * $dbu)}
    }]
  }
  set names {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        continue
      }
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if { $x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1 } {
          if { [$net getName] ni $names } {
            lappend names [$net getName]
          }
          break
        }
      }
    }
  }
  return $names
}

set before [violation_count $report]
set window 0.0
for { set round 1 } { $round <= $::env(ROUTE_REPAIR_ROUNDS) && $before > 0 } { incr round } {
  save_snapshot -replace before_repair
  file copy -force $report $kept
  set names [violated_nets $report]
  if { $window > 0 } {
    foreach name [nets_near_violations $report $window] {
      if { $name ni $names } {
        lappend names $name
      }
    }
  }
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
    set window [expr {$window + 1.0}]
    utl::info FLW 953 "repair round $round taken back; $before violations stand; next round frees pins within $window um"
    continue
  }
  set before $after
}
