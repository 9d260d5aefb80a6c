# SCAN CHAIN STITCHING
# Each clock domain's flops are cut into equal chains by x. Within a chain
# the west half runs down in serpentine bands and the east half back up, so
# that both ends lie near the port edge, and the flops behind one clock gate
# stay together. SDFH has only QN, so every chain inverts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if { [$candidate isInputSignal] && [$candidate getNet] ne "NULL" } {
          lappend inputs $candidate
        }
      }
      if { [llength $inputs] != 1 } {
        return ""
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return ""
}

proc net_of_output { block iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc net_of_port { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 910 "scan port $name is missing"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Orders flops in bands of band_height, alternating direction from band to band.
proc serpentine { flops band_height downward } {
  set keyed {}
  foreach entry $flops {
    lassign $entry inst x y
    set band [expr {int(floor($y / $band_height))}]
    if { $downward } {
      set band [expr {-$band}]
    }
    set along [expr {($band % 2 == 0) ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# The nearest clock gate above a clock pin, or "" for a flop on the ungated tree.
proc clock_gate { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 32 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return ""
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if { [$candidate isInputSignal] && [$candidate getNet] ne "NULL" } {
        lappend inputs $candidate
      }
    }
    if { [llength $inputs] != 1 } {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Orders the flops behind one clock gate as a run of the chain, and the runs and ungated flops in
# serpentine bands by their centres. A chain then steps between the gate's late subtree and the rest
# of the tree once at each end of a run, where each such step needs hold buffers.
proc gated_serpentine { flops band_height downward } {
  set units [dict create]
  foreach entry $flops {
    set inst [lindex $entry 0]
    set gate [clock_gate [$inst findITerm CLK]]
    dict lappend units [expr {$gate eq "" ? [$inst getName] : $gate}] $entry
  }
  set centres {}
  dict for {key members} $units {
    set x 0.0
    set y 0.0
    foreach entry $members {
      set x [expr {$x + [lindex $entry 1]}]
      set y [expr {$y + [lindex $entry 2]}]
    }
    lappend centres [list $key [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set ordered {}
  foreach key [serpentine $centres $band_height $downward] {
    lappend ordered {*}[serpentine [dict get $units $key] $band_height $downward]
  }
  return $ordered
}

# SPARE CELLS
# The spare islands are made here, after the procs above, which they use, so
# that their flops are stitched like any other.
if { [env_var_exists_and_non_empty SPARE_TCL] } {
  foreach script $::env(SPARE_TCL) {
    source $script
  }
}

# SCAN FLOPS BY DOMAIN
# A spare flop is stitched at the place of the nearest flop on its clock net,
# so that it falls into that flop's chain and clock gate run, and adds no
# step between a gate's subtree and the rest of the tree.
set domains [dict create]
set unplaced 0
set entries {}
set by_clock [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  set box [$inst getBBox]
  set entry [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  lappend entries $entry
  if { ![string match spare_* [$inst getName]] } {
    dict lappend by_clock [[$inst findITerm CLK] getNet] $entry
  }
}
if { $unplaced > 0 } {
  utl::error FLW 911 "$unplaced scan flops are not placed; chains are stitched by location"
}

foreach entry $entries {
  lassign $entry inst x y
  set clock_net [[$inst findITerm CLK] getNet]
  if { [string match spare_* [$inst getName]] && [dict exists $by_clock $clock_net] } {
    set best -1
    foreach other [dict get $by_clock $clock_net] {
      set distance [expr {hypot([lindex $other 1] - $x, [lindex $other 2] - $y)}]
      if { $best < 0 || $distance < $best } {
        set best $distance
        set entry [list $inst {*}[lrange $other 1 2]]
      }
    }
  }
  dict lappend domains [clock_root [$inst findITerm CLK]] $entry
}

set chain_spec [dict create]
foreach item $::env(SCAN_CHAINS) {
  lassign [split $item :] root range
  lassign [split $range -] first last
  if { $last eq "" } {
    set last $first
  }
  dict set chain_spec $root [list $first $last]
}
foreach root [dict keys $domains] {
  if { ![dict exists $chain_spec $root] } {
    set count [llength [dict get $domains $root]]
    utl::error FLW 912 "$count scan flops are clocked from '$root', which has no chains in SCAN_CHAINS"
  }
}

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain clock flops first last"
dict for {root range} $chain_spec {
  lassign $range first last
  set chain_count [expr {$last - $first + 1}]
  if { ![dict exists $domains $root] } {
    utl::error FLW 913 "no scan flops on clock $root"
  }
  set flops [lsort -real -index 1 [dict get $domains $root]]
  set total [llength $flops]
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set lo [expr {($chain * $total) / $chain_count}]
    set hi [expr {(($chain + 1) * $total) / $chain_count - 1}]
    set members [lrange $flops $lo $hi]
    set split_at [expr {[llength $members] / 2}]
    set order [concat \
      [gated_serpentine [lrange $members 0 [expr {$split_at - 1}]] 6.0 1] \
      [gated_serpentine [lrange $members $split_at end] 6.0 0]]

    set index [expr {$first + $chain}]
    set previous [net_of_port $block "scan_in\[$index\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [net_of_output $block [$inst findITerm QN]]
    }

    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    if { $out_bterm eq "NULL" } {
      utl::error FLW 914 "scan port scan_out\[$index\] is missing"
    }
    set old_net [$out_bterm getNet]
    if { $old_net ne "NULL" } {
      $out_bterm disconnect
      set loads 0
      foreach iterm [$old_net getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
      if { $loads == 0 && [llength [$old_net getBTerms]] == 0 } {
        foreach iterm [$old_net getITerms] {
          set driver [$iterm getInst]
          if { [string match TIE* [[$driver getMaster] getName]] } {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $old_net
      }
    }
    $out_bterm connect $previous
    puts $report "$index $root [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  }
}
close $report
utl::info FLW 915 "scan chains stitched: [dict size $chain_spec] clock domains"
