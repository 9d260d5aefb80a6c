set block [ord::get_db_block]

proc is_tree_buffer { inst } {
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      incr inputs
    } elseif { [$iterm isOutputSignal] } {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Leaf nets of the buffered tree below a net: those that reach register clock pins.
proc tree_leaves { root } {
  set leaves {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getSigType] eq "CLOCK" } {
        incr sinks
      } elseif { [is_tree_buffer $inst] } {
        set next [output_net $inst]
        if { $next ne "NULL" } {
          lappend pending $next
        }
      }
    }
    if { $sinks > 0 } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc box_centre { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# MEMORY CLOCK PINS ONTO THE REGISTER TREE
# Each memory takes the leaf whose driver lies nearest its clock pin, so that
# it is clocked with the flops that feed it and read it.
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set root [$block findNet $net_name]
  if { $root eq "NULL" } {
    utl::error FLW 932 "clock net $net_name is gone after the tree"
  }
  lassign [box_centre [$iterm getBBox]] pin_x pin_y
  set best "NULL"
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    set driver [net_driver $leaf]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [box_centre [[$driver getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $best eq "NULL" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 933 "no register tree leaf below $net_name for $inst_name"
  }
  $iterm connect $best
  utl::info FLW 934 "memory clock $inst_name/$pin_name on [$best getName],\
    [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um from its driver"
}
