# SPARE LISTING
# Each spare cell with its place, and for a flop its clock leaf, the clock
# gate behind it and its place in the scan chains, as a table for the ECO's
# engineer. The largest distance from a register to an island is logged.

# The next scan flop whose SI a net reaches through buffers and inverters.
proc spare_scan_next { net } {
  set pending [list $net]
  set seen {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if { $net eq "NULL" || [lsearch -exact $seen $net] >= 0 } {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master_name] } {
        return $inst
      }
      if { [regexp {^(BUF|INV|HB)} $master_name] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return "NULL"
}

# The clock gate above a clock pin through buffers and inverters, or "NULL".
proc spare_clock_gate { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "NULL" } {
      return "NULL"
    }
    set master_name [[$driver getMaster] getName]
    if { [string match ICG* $master_name] } {
      return $driver
    }
    if { ![regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
      return "NULL"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

proc write_spare_listing { path } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Chain index and position (1 at scan_in) of every scan flop.
  set chain_of [dict create]
  foreach bterm [$block getBTerms] {
    if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] } {
      continue
    }
    set flop [spare_scan_next [$bterm getNet]]
    set position 0
    while { $flop ne "NULL" && ![dict exists $chain_of $flop] } {
      incr position
      dict set chain_of $flop [list $index $position]
      set flop [spare_scan_next [[$flop findITerm QN] getNet]]
    }
  }

  set stream [open $path w]
  puts $stream "# instance master island x_um y_um clock_net clock_gate gate_enable chain position (flop fields are - for gates, position 1 is next to scan_in)"
  set counts [dict create]
  set islands [dict create]
  set unchained {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![regexp {^(spare_(island_[0-9]+|regs|core|[0-9]+))_} $name -> island] } {
      continue
    }
    set master_name [[$inst getMaster] getName]
    dict incr counts $master_name
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend islands $island [list $x $y]
    set fields [list - - - - -]
    if { [string match SDFH* $master_name] } {
      set clock_pin [$inst findITerm CLK]
      set clock_net [$clock_pin getNet]
      set gate [spare_clock_gate $clock_pin]
      set gate_name none
      set enable -
      if { $gate ne "NULL" } {
        set gate_name [$gate getName]
        set enable_net [[$gate findITerm ENA] getNet]
        set enable none
        if { $enable_net ne "NULL" } {
          set enable [$enable_net getName]
        }
      }
      set chain none
      set position none
      if { [dict exists $chain_of $inst] } {
        lassign [dict get $chain_of $inst] chain position
      } else {
        lappend unchained $name
      }
      set clock_name none
      if { $clock_net ne "NULL" } {
        set clock_name [$clock_net getName]
      }
      set fields [list $clock_name $gate_name $enable $chain $position]
    }
    puts $stream [join [list $name $master_name $island [format %.3f $x] [format %.3f $y] {*}$fields] "\t"]
  }
  close $stream
  if { [dict size $counts] == 0 } {
    utl::error FLW 1122 "no spare cells in the design for $path"
  }
  dict for {master_name count} [lsort -stride 2 $counts] {
    utl::info FLW 1123 "spares: $count $master_name"
  }
  if { [llength $unchained] > 0 } {
    utl::warn FLW 1124 "spare flops on no scan chain: [lrange $unchained 0 9]"
  }

  # Largest register-to-island distance, to the mean place of each island's cells.
  set centres {}
  dict for {island places} $islands {
    set sx 0.0
    set sy 0.0
    foreach place $places {
      set sx [expr {$sx + [lindex $place 0]}]
      set sy [expr {$sy + [lindex $place 1]}]
    }
    lappend centres [list [expr {$sx / [llength $places]}] [expr {$sy / [llength $places]}]]
  }
  set worst 0.0
  set worst_name ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [string match spare_* $name] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest -1
    foreach centre $centres {
      set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
      if { $nearest < 0 || $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest > $worst } {
      set worst $nearest
      set worst_name $name
    }
  }
  utl::info FLW 1125 "spare islands: [dict size $islands]; largest register-to-island distance [format %.1f $worst] um ($worst_name)"
}
