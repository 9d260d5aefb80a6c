# ROUTED ECO: REPEATERS FOR SLEW
# The repair after routing leaves a few long spine nets over the slew limit,
# where it stops for lack of gain. Here every net with a pin over the target on
# extracted wires gets a repeater halfway to its far loads, and an overloaded
# driver one size up. Only the new and resized cells move, and only the nets
# that they touch are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target $::env(ECO_SLEW_TARGET)
set report_dir $::env(REPORTS_DIR)

# Extracted wires for every corner, as the final report reads them.
proc extract_wires { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}

# The worst pin is listed whether it passes or not, so an empty report fails.
proc slew_violators { report } {
  report_check_types -max_slew > $report
  report_check_types -max_slew -violators >> $report
  set stream [open $report r]
  set text [read $stream]
  close $stream
  if { ![regexp -line {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\((MET|VIOLATED)\)} $text] } {
    utl::error FLW 965 "no slew figures in $report"
  }
  set pins {}
  foreach {whole pin} [regexp -all -line -inline {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $text] {
    if { $pin ni $pins } {
      lappend pins $pin
    }
  }
  return $pins
}

proc pin_location { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The point of the rows nearest to a wanted place. Rows stand in the spine only, and the midpoint of a
# net from a tile's pin can lie over the tile, 30 um from any row (the ECO revision's first run).
proc nearest_row_point { x y } {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax])}]
    set py [expr {min(max($y, [$box yMin]), [$box yMax])}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $px $py]
    }
  }
  return [lrange $best 1 2]
}

# Next drive strength of the same function and threshold voltage.
proc stronger_master { name } {
  set sizes {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13
             BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
  if { ![regexp {^(INV|BUF)(x[0-9a-z]+)(_ASAP7_75t_[A-Z]+)$} $name whole kind size suffix] } {
    return ""
  }
  set index [lsearch -exact $sizes $kind$size]
  set next [lindex $sizes [expr {$index + 1}]]
  if { $index < 0 || ![string match $kind* $next] } {
    return ""
  }
  return $next$suffix
}

# ROUTER VIOLATIONS
# Nets named in a router report lose their wires and are routed again, three times at most. Where a
# violation touches a macro, the nets on that macro's pins within a micron of it go too, so the router
# can reach the pin from another side.
proc violation_nets { report } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $report r]
  set text [read $stream]
  close $stream
  set names {}
  foreach {whole name} [regexp -all -inline {net:(\S+)} $text] {
    if { $name ni {VDD VSS} && $name ni $names } {
      lappend names $name
    }
  }
  set number {([-0-9.]+)}
  foreach {whole sources x0 y0 x1 y1} [regexp -all -inline \
      "srcs:(\[^\n\]*)\n\\s*bbox = \\($number, $number\\) - \\($number, $number\\)" $text] {
    foreach {source inst_name} [regexp -all -inline {inst:(\S+)} $sources] {
      set inst [$block findInst $inst_name]
      if { $inst eq "NULL" || ![[$inst getMaster] isBlock] } {
        continue
      }
      set reach $dbu
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $names } {
          continue
        }
        set box [$iterm getBBox]
        if { [$box xMax] >= $x0 * $dbu - $reach && [$box xMin] <= $x1 * $dbu + $reach
             && [$box yMax] >= $y0 * $dbu - $reach && [$box yMin] <= $y1 * $dbu + $reach } {
          lappend names [$net getName]
        }
      }
    }
  }
  return $names
}

proc reroute_violations { report } {
  set block [ord::get_db_block]
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    set names [violation_nets $report]
    if { [llength $names] == 0 } {
      break
    }
    foreach name $names {
      set wire [[$block findNet $name] getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    detailed_route -output_drc $report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  }
  set stream [open $report r]
  set left [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $left
}

# The flow's detailed route can end with a few violations at a macro pin: t44 kept three on M4 at a
# bank's read-data pin beside the end of its supply stripe. Those nets are routed again first.
if { ![file readable $::env(ECO_ROUTE_DRC)] } {
  utl::error FLW 973 "router report $::env(ECO_ROUTE_DRC) missing"
}
set route_left [llength [violation_nets $::env(ECO_ROUTE_DRC)]]
if { $route_left > 0 } {
  remove_fillers
  global_route -start_incremental
  foreach name [violation_nets $::env(ECO_ROUTE_DRC)] {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set drc_report $report_dir/5_4_eco_drc_route.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set left [reroute_violations $drc_report]
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  utl::info FLW 963 "the route's $route_left nets with violations routed again: router violations left: $left"
} else {
  utl::info FLW 963 "the route left no violation"
}

# EXTRACTION
extract_wires $::env(RESULTS_DIR)/5_4_eco_before.spef
# A bad case names a count of pins instead of a slew, so that it does not rest on one layout's slews:
# the target is then the slew of the next pin below that count.
if { [info exists ::env(ECO_SLEW_PINS)] } {
  set_max_transition 0 [current_design]
  report_check_types -max_slew -violators > $report_dir/5_4_eco_slew_all.rpt
  set stream [open $report_dir/5_4_eco_slew_all.rpt r]
  set text [read $stream]
  close $stream
  set slews [lsort -real -decreasing [lmap {whole slew} \
    [regexp -all -line -inline {^\S+\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $text] { set slew }]]
  if { [llength $slews] <= $::env(ECO_SLEW_PINS) } {
    utl::error FLW 974 "[llength $slews] pins with slew, not more than the $::env(ECO_SLEW_PINS) asked for"
  }
  set target [lindex $slews $::env(ECO_SLEW_PINS)]
  utl::info FLW 974 "target for the $::env(ECO_SLEW_PINS) pins of most slew: [format %.1f $target] ps"
}
set_max_transition $target [current_design]
set violators [slew_violators $report_dir/5_4_eco_slew_before.rpt]
utl::info FLW 960 "pins over [expr {$target}] ps of slew on extracted wires: [llength $violators]"

# The guard's reference: worst setup and hold slack before any edit.
proc worst_slacks {} {
  return [list [worst_slack -max] [worst_slack -min]]
}
lassign [worst_slacks] setup_before hold_before
utl::info FLW 970 "before the ECO: worst setup slack [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"

# ROUNDS
# A repeater that the legalizer had to move far can leave its own nets over
# the target, so rounds go on while pins are over it.
for { set round 1 } { $round <= 3 && [llength $violators] > 0 } { incr round } {
  # EDITS
  remove_fillers
  global_route -start_incremental
  set touched_nets {}
  set new_cells {}
  set resized_cells {}
  set done_nets {}
  set wanted [dict create]
  foreach pin_name $violators {
    set pin [get_pins -quiet $pin_name]
    if { $pin eq "" } {
      continue
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if { $net_name in $done_nets } {
      continue
    }
    lappend done_nets $net_name
    set db_net [$block findNet $net_name]
    set driver "NULL"
    set far {}
    set far_x 0
    set far_y 0
    foreach iterm [$db_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        continue
      }
      set load [get_pins [$iterm getName]]
      if { [get_property $load slew_max] > $target } {
        lappend far [$iterm getName]
        lassign [pin_location $iterm] x y
        set far_x [expr {$far_x + $x}]
        set far_y [expr {$far_y + $y}]
      }
    }
    if { $driver eq "NULL" } {
      utl::warn FLW 961 "$net_name has no driving cell and is left as it is"
      continue
    }

    # An overloaded driver goes one size up.
    set driver_inst [$driver getInst]
    set driver_pin [get_pins [$driver getName]]
    if { [get_property $driver_pin slew_max] > $target } {
      set master [stronger_master [[$driver_inst getMaster] getName]]
      if { $master ne "" } {
        lassign [pin_location $driver] driver_x driver_y
        replace_cell [$driver_inst getName] $master
        lappend resized_cells [$driver_inst getName]
        dict set wanted [$driver_inst getName] [list $driver_x $driver_y]
      }
    }

    # A repeater halfway to the far loads drives them.
    if { [llength $far] > 0 } {
      lassign [pin_location $driver] driver_x driver_y
      set count [llength $far]
      lassign [nearest_row_point [expr {($driver_x + $far_x / double($count)) / 2.0}] \
        [expr {($driver_y + $far_y / double($count)) / 2.0}]] x y
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
      set buffer [insert_buffer -load_pins [get_pins $far] -buffer_cell $::env(ECO_REPEATER_CELL) \
        -location [list $x $y] -buffer_name eco_repeater -net_name eco_repeater]
      lappend new_cells [get_full_name $buffer]
      dict set wanted [get_full_name $buffer] [list [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]]
    }
    lappend touched_nets $net_name
  }
  utl::info FLW 962 "repeaters added: [llength $new_cells], drivers resized: [llength $resized_cells]"

  # PLACEMENT
  # Cells that stay as they were are locked while the new and resized ones find rows.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && $name ni $new_cells && $name ni $resized_cells } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # GUARD: PLACEMENT
  # A repeater far from its place serves its loads no better than the driver did, and in a crowded
  # spine the legalizer moved them 14 to 68 um (t21). The stage stops before routing instead.
  set limit [expr {$::env(ECO_MAX_DISPLACEMENT) * $dbu}]
  set worst 0
  set far_moved {}
  dict for {name point} $wanted {
    set box [[$block findInst $name] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $point 0])
                        + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $point 1])}]
    set worst [expr {max($worst, $distance)}]
    if { $distance > $limit } {
      lappend far_moved "$name ([format %.1f [expr {$distance / double($dbu)}]] um)"
    }
  }
  utl::info FLW 968 "round $round: largest move of a new or resized cell [format %.1f [expr {$worst / double($dbu)}]] um"
  if { [llength $far_moved] > 0 } {
    utl::error FLW 969 "round $round: cells moved over $::env(ECO_MAX_DISPLACEMENT) um by legalization: [join $far_moved {, }]"
  }

  # ROUTING
  foreach name [concat $new_cells $resized_cells] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getName] ni $touched_nets } {
        lappend touched_nets [$net getName]
      }
    }
  }
  foreach name $touched_nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set drc_report $report_dir/5_4_eco_drc.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

  set left [reroute_violations $drc_report]
  utl::info FLW 963 "round $round: router violations left: $left"

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  extract_wires $::env(RESULTS_DIR)/5_4_eco_round$round.spef
  set violators [slew_violators $report_dir/5_4_eco_slew_round$round.rpt]
  utl::info FLW 964 "round $round: pins over [expr {$target}] ps of slew: [llength $violators]"

  # GUARD: SLACK
  # A round may spend slack that is not needed, but must not leave a negative worst slack that is
  # worse than before it.
  lassign [worst_slacks] setup_after hold_after
  utl::info FLW 971 "round $round: worst setup slack [format %.1f $setup_after] ps, hold [format %.1f $hold_after] ps"
  foreach {kind before after} [list setup $setup_before $setup_after hold $hold_before $hold_after] {
    if { $after < 0 && $after < $before - $::env(ECO_SLACK_TOLERANCE) } {
      utl::error FLW 972 "round $round lost $kind slack: [format %.1f $before] ps before, [format %.1f $after] ps after"
    }
  }
  set setup_before [expr {min($setup_before, $setup_after)}]
  set hold_before [expr {min($hold_before, $hold_after)}]
}

# FLAT TIMING SWAPS
# Timed flat across both levels, the base missed by a few ps on paths that the block-level timing
# meets (see ECO_FLAT_SWAPS in the flow's configuration). Each named cell takes another threshold
# voltage of the same master, which keeps its footprint, pins and wires. A named cell that is missing or
# of another master stops the stage. Later variants start from the swapped base.
if { $::env(FLOW_VARIANT) eq "base" && [info exists ::env(ECO_FLAT_SWAPS)] } {
  foreach swap $::env(ECO_FLAT_SWAPS) {
    lassign [split $swap :] name from to
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 981 "flat timing swap: no instance $name"
    }
    set master [[$inst getMaster] getName]
    if { $master ne $from } {
      utl::error FLW 982 "flat timing swap: $name is $master, not $from"
    }
    set new_master [[ord::get_db] findMaster $to]
    if { $new_master eq "NULL" } {
      utl::error FLW 983 "flat timing swap: no master $to"
    }
    $inst swapMaster $new_master
    utl::info FLW 984 "flat timing swap: $name from $from to $to"
  }
  extract_wires $::env(RESULTS_DIR)/5_4_eco_swaps.spef
  lassign [worst_slacks] setup_after hold_after
  utl::info FLW 985 "after the swaps: worst setup slack [format %.1f $setup_after] ps, hold [format %.1f $hold_after] ps"
  if { $setup_after < 0 || $hold_after < 0 } {
    utl::error FLW 986 "the swaps left a negative worst slack"
  }
}

# RESULT
utl::info FLW 967 "pins over [expr {$target}] ps of slew after the ECO: [llength $violators]"
if { [llength $violators] > 0 } {
  utl::warn FLW 966 "pins still over [expr {$target}] ps of slew: [join $violators {, }]"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
