# TIMING REPAIR OF THE ARBITRATION PATHS
# The mask adds three gate levels to the request to grant paths, which had
# 15 to 100 ps in hand in the base. Every repair is confined to the cells on
# the failing paths into the arbiters' and grant registers; all other cells
# are held (dont_touch and locked), so the clock tree and the rest of the
# base stay as they are.
set ends [get_pins -quiet [list {u_arb_*/D} {u_crossbar.lane_grant*/D}]]
set timing $report_dir/5_5_eco_arbiter_timing.rpt
extract_wires $::env(RESULTS_DIR)/5_5_eco_arbiter.spef
set stream [open $timing w]
puts $stream "AFTER THE EDITS"
close $stream
report_checks -path_delay max -to $ends -group_path_count 10 -format end >> $timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Registers stay held: an upsized one went 30 um off its clock leaf.
proc path_cells { paths } {
  set names [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if { $cell ne "" && ![get_property $cell is_sequential] } {
        dict set names [get_full_name $cell] 1
      }
    }
  }
  return $names
}

# Holds every cell but the named ones; returns what to release.
proc hold_others { free } {
  set held {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $free [$inst getName]] } {
      continue
    }
    lappend held [sta::db_inst_to_sta $inst]
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_dont_touch $held
  return [list $held $locked]
}

proc release { hold } {
  lassign $hold held locked
  unset_dont_touch $held
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc snapshot { } {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isFiller] } {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  return $cells
}

# SIZING
# Sizes only: buffering on these paths added about 600 cells. Cells of the
# failing paths may shift to make room; they find rows again after.
set free [path_cells [find_timing_paths -path_delay max -to $ends -group_path_count 1000 \
  -endpoint_path_count 5 -slack_max $::env(ECO_SETUP_MARGIN)]]
remove_fillers
global_route -start_incremental
set before [snapshot]
set hold [hold_others $free]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence size -skip_last_gasp -skip_cell_moves -skip_gate_cloning -skip_pin_swap \
  -skip_buffer_removal -skip_buffering -max_passes 10
release $hold
set resized {}
dict for {name state} [snapshot] {
  if { ![dict exists $before $name] } {
    utl::error FLW 955 "the sizing repair added $name"
  }
  lassign [dict get $before $name] master x y
  if { [lindex $state 0] ne $master } {
    lappend resized $name
    puts $summary "- - $name [lindex $state 0] resized from $master"
  } elseif { [lrange $state 1 2] ne [list $x $y] } {
    # A cell that the sizing only pushed aside goes back to its place and is
    # locked with the rest, so that the resized cells find rows around it and
    # the ECO moves no base cell that it does not also resize (e12 moved one).
    [$block findInst $name] setLocation $x $y
    puts $summary "- - $name $master put back"
  }
}
set touched_nets {}
place_cells $resized
lassign [route_nets $touched_nets $report_dir/5_5_eco_arbiter_drc.rpt] routed left
utl::info FLW 956 "cells resized or shifted: [llength $resized]; nets routed again: $routed; router violations left: $left"
extract_wires $::env(RESULTS_DIR)/5_5_eco_arbiter.spef
set stream [open $timing a]
puts $stream "\nAFTER SIZING"
close $stream
report_checks -path_delay max -to $ends -group_path_count 10 -format end >> $timing

# THRESHOLD SWAPS
# Cells on the worst failing path go to SLVT of the same size, the ECO's own
# first. Footprints and wires stay. At most ECO_SWAP_LIMIT cells of the base.
proc faster_master { name } {
  if { ![regexp {^(.+_ASAP7_75t_)(L|R)$} $name -> stem threshold] } {
    return ""
  }
  set master [[ord::get_db] findMaster ${stem}SL]
  return [expr {$master eq "NULL" ? "" : "${stem}SL"}]
}

set swapped {}
set swapped_own 0
for { set round 0 } { $round < 400 } { incr round } {
  set path [lindex [find_timing_paths -path_delay max -to $ends -group_path_count 1 -sort_by_slack \
    -slack_max $::env(ECO_SETUP_MARGIN)] 0]
  if { $path eq "" } {
    break
  }
  set candidates {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [[$inst getMaster] isSequential] || [faster_master [[$inst getMaster] getName]] eq "" } {
      continue
    }
    lappend candidates [list [expr {$name in $new_cells || $name in $used_spares}] $inst]
  }
  if { [llength $candidates] == 0 } {
    break
  }
  lassign [lindex [lsort -integer -decreasing -index 0 $candidates] 0] own inst
  if { !$own && [llength $swapped] >= $::env(ECO_SWAP_LIMIT) } {
    break
  }
  set master [faster_master [[$inst getMaster] getName]]
  if { $own } {
    incr swapped_own
  } else {
    lappend swapped [$inst getName]
    puts $summary "- - [$inst getName] $master swapped from [[$inst getMaster] getName]"
  }
  replace_cell [$inst getName] $master
}
utl::info FLW 957 "cells swapped to SLVT: [llength $swapped] of the base, $swapped_own of the ECO"

# HOLD
# Rerouting beside the arbiters moves the coupling of clock trunks there, and
# the swaps speed up paths, so some ends that met hold narrowly in the base
# miss it at the fast corner. The repair's own hold step put 1,058 buffers on
# 14 such ends, so each end gets a hold cell of its own instead, up to three
# in a row while it misses, and ECO_HOLD_LIMIT in all.
set hold_cells {}
set hold_paths [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
  -slack_max $::env(ECO_HOLD_MARGIN)]
if { [llength $hold_paths] > 0 } {
  remove_fillers
  global_route -start_incremental
  foreach path $hold_paths {
    set pin [get_property $path endpoint]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for { set try 0 } { $try < 3 } { incr try } {
      set slack [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
      if { $slack >= $::env(ECO_HOLD_MARGIN) } {
        break
      }
      if { [llength $hold_cells] >= $::env(ECO_HOLD_LIMIT) } {
        utl::error FLW 959 "more than ECO_HOLD_LIMIT ($::env(ECO_HOLD_LIMIT)) hold cells needed"
      }
      set cell [insert_buffer -load_pins $pin -buffer_cell $::env(ECO_HOLD_CELL) \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_hold -net_name eco_hold]
      set name [get_full_name $cell]
      lappend hold_cells $name
      lappend new_cells $name
      puts $summary "- - $name $::env(ECO_HOLD_CELL) new for hold at [get_full_name $pin]"
    }
  }
  set touched_nets {}
  place_cells $hold_cells
  lassign [route_nets $touched_nets $report_dir/5_5_eco_arbiter_drc.rpt] routed left
  utl::info FLW 958 "hold cells: [llength $hold_cells] at [llength $hold_paths] ends; nets routed again: $routed; router violations left: $left"
  extract_wires $::env(RESULTS_DIR)/5_5_eco_arbiter.spef
}

# RESULT
set stream [open $timing a]
puts $stream "\nAFTER THE REPAIR"
close $stream
report_checks -path_delay max -to $ends -group_path_count 10 -format end >> $timing
report_checks -path_delay min -group_path_count 20 -format end >> $timing
report_checks -path_delay min -to [get_pins {u_arb_*.total_won*/SI}] -group_path_count 10 -format end >> $timing
report_checks -path_delay min -from [get_pins {u_arb_*.total_won*/CLK}] -group_path_count 10 -format end >> $timing
report_checks -path_delay max -to $ends -fields {fanout capacitance slew} >> $timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
