# PLACEMENT AND ROUTING OF THE ECO

proc touch { net } {
  global touched_nets
  if { $net ne "NULL" && [$net getName] ni $touched_nets } {
    lappend touched_nets [$net getName]
  }
}

# Cells that stay as they were are locked while the named ones find rows,
# between the fill cells, which are taken out first and put back after.
proc place_cells { names } {
  set block [ord::get_db_block]
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      touch [$iterm getNet]
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# The named nets lose their wires and are routed again, with the global
# routes of the rest as they were (global_route -start_incremental must come
# before the edits). Nets named in the router's violations then are too, up
# to three times. Returns the count of nets and of violations left.
proc route_nets { names report } {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    incr count
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    set stream [open $report r]
    set text [read $stream]
    close $stream
    set again {}
    foreach {whole name} [regexp -all -inline {net:(\S+)} $text] {
      if { $name ni {VDD VSS} && $name ni $again } {
        lappend again $name
      }
    }
    if { [llength $again] == 0 } {
      break
    }
    foreach name $again {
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
  return [list $count $left]
}

proc extract_wires { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}
